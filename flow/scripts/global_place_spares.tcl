# After global placement, in the compact layout: the spare gates, then the steps of every layout

source [file join [file dirname [info script]] place_spares.tcl]
source [file join [file dirname [info script]] global_place_post.tcl]
