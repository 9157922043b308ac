# RTL file list
#
# Prints the sources of a design file (design.json unless one is named) in its order, or the package
# first and the rest of rtl/ after it.

set design_file [expr {$argc > 0 ? [lindex $argv 0] : "design.json"}]
if {[file exists $design_file]} {
    package require json
    set channel [open $design_file]
    set design [json::json2dict [read $channel]]
    close $channel
    puts [join [dict get $design files]]
} else {
    set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
    set others [lsort [glob -nocomplain rtl/*.sv]]
    puts [join [concat $packages [lmap file $others { expr {$file in $packages ? [continue] : $file} }]]]
}
