# RTL file list
#
# Prints the sources in the order of design.json, or the package first and the rest of rtl/ after it.

if {[file exists design.json]} {
    package require json
    set channel [open design.json]
    set design [json::json2dict [read $channel]]
    close $channel
    puts [join [dict get $design files]]
} else {
    set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
    set others [lsort [glob -nocomplain rtl/*.sv]]
    puts [join [concat $packages [lmap file $others { expr {$file in $packages ? [continue] : $file} }]]]
}
