#!/usr/bin/env tclsh
# Damaged RTL: tap registers without their reset

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root
if {[llength $argv] != 1} {
    puts "usage: tclsh tests/cases/remove_tap_reset.tcl OUTPUT_FOLDER"
    exit 1
}
set out [lindex $argv 0]

# Copy the RTL
file delete -force $out
file mkdir $out
foreach path [glob rtl/*.sv] { file copy $path $out }

# Drop the reset branch of the tap registers, so a group enabled without a tap load starts from unknown taps
set path [file join $out lms_update.sv]
set channel [open $path]
set text [read $channel]
close $channel
set pattern {if \(!rst_n\) begin\s*taps <= '0;\s*end else (if \(apply && tap_clear\))}
if {[regsub $pattern $text {\1} text] != 1} {
    puts "remove_tap_reset: the reset of the tap registers was not found in $path"
    exit 1
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "remove_tap_reset: $path has tap registers without a reset"
