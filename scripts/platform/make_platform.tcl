# ASAP7 technology set-up
#
# Usage: tclsh make_platform.tcl KIT_DIR OUT_DIR LAYER_RC_TABLE
#
# The layer RC table, fitted to extraction, takes the place of the kit's setRC.tcl, which the layout
# flow sources at every stage.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh make_platform.tcl KIT_DIR OUT_DIR LAYER_RC_TABLE"
    exit 2
}
lassign $argv kit out layer_rc
set kit [file normalize $kit]
set out [file normalize $out]
set platform $out/asap7

set thresholds {R RVT L LVT SL SLVT}
set corners {SS TT FF}
set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
            SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set macro fakeram_256x64

proc fail {message} {
    puts stderr "make_platform: $message"
    exit 1
}

proc copy_into {source target} {
    if {![file exists $source]} { fail "missing in the kit: $source" }
    while {[file type $source] eq "link"} {
        set source [file join [file dirname $source] [file readlink $source]]
    }
    file mkdir [file dirname $target]
    file delete -force $target
    file copy $source $target
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

puts "platform: kit $kit"
puts "platform: writing $platform"
file delete -force $platform
file mkdir $platform/lib/NLDM $platform/lef $platform/gds

# Copy the kit's small set-up files whole
foreach item {KLayout drc openRoad verilog yoSys liberty_suppressions.tcl fastroute.tcl
              rcx_patterns.rules constraints.sdc} {
    copy_into $kit/$item $platform/$item
}
if {![file isfile $layer_rc]} { fail "missing layer RC table: $layer_rc" }
file copy $layer_rc $platform/setRC.tcl
puts "platform: layer RC table $layer_rc installed as setRC.tcl"

# Copy three thresholds at three corners, and the macro
set libraries {}
foreach {tag vt} $thresholds {
    foreach corner $corners {
        foreach pattern $groups {
            set name asap7sc7p5t_[format $pattern $vt $corner]
            copy_into $kit/lib/NLDM/$name $platform/lib/NLDM/$name
            dict lappend libraries $corner $platform/lib/NLDM/$name
        }
    }
    copy_into $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    copy_into $kit/gds/asap7sc7p5t_28_${tag}_220121a.gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
copy_into $kit/lef/asap7_tech_1x_201209.lef $platform/lef/asap7_tech_1x_201209.lef
copy_into $kit/lef/$macro.lef $platform/lef/$macro.lef
copy_into $kit/lib/NLDM/$macro.lib $platform/lib/NLDM/$macro.lib
puts "platform: copied [llength [concat {*}[dict values $libraries]]] cell libraries"

# Classify every cell of the copied libraries
set cells [dict create]
foreach corner $corners {
    set seen {}
    foreach path [dict get $libraries $corner] {
        set cell ""
        set pattern {^\s*(?:cell\s*\(\s*"?([A-Za-z0-9_]+)|(ff)\s*\(|pin\s*\(\s*"?(SI|SE)"?\s*\))}
        foreach {match name flop pin} [regexp -all -inline -line $pattern [read_text $path]] {
            if {$name ne ""} {
                set cell $name
                lappend seen $cell
                if {![dict exists $cells $cell]} { dict set cells $cell {flop 0 SI 0 SE 0} }
            } elseif {$cell eq ""} {
                continue
            } elseif {$flop ne ""} {
                dict set cells $cell flop 1
            } else {
                dict set cells $cell $pin 1
            }
        }
    }
    dict set per_corner $corner [lsort -unique $seen]
}
foreach corner [lrange $corners 1 end] {
    if {[dict get $per_corner $corner] ne [dict get $per_corner [lindex $corners 0]]} {
        fail "the cells at $corner differ from those at [lindex $corners 0]"
    }
}

# Drop xp33 drive strengths and flops without scan
set approved {}
set barred {}
dict for {cell property} $cells {
    set plain_flop [expr {[dict get $property flop] && !([dict get $property SI] && [dict get $property SE])}]
    if {$plain_flop || [string match *xp33_* $cell]} {
        lappend barred $cell
    } else {
        lappend approved $cell
    }
}
set approved [lsort $approved]
set barred [lsort $barred]
if {![llength $approved]} { fail "no cell was approved" }
write_text $out/approved_cells.txt "[join $approved \n]\n"
write_text $out/dont_use_cells.txt "[join $barred \n]\n"
puts "platform: [llength $approved] cells approved, [llength $barred] barred"

# Write the platform's settings after the kit's own
set config [read_text $kit/config.mk]
append config {
# Project overrides: the approved cell list replaces the kit's don't-use patterns, which bar scan flops
# and clock gates, and signals stay on M2 to M7 because M8 and M9 carry the supply alone.
export DONT_USE_CELLS = $(strip $(file < $(PLATFORM_DIR)/../dont_use_cells.txt))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
}
write_text $platform/config.mk $config

# Write the file lists for synthesis and the layout flow
set lists "PLATFORM_DIR := $platform\n"
foreach corner $corners {
    append lists "PLATFORM_LIBS_$corner := [join [dict get $libraries $corner] " \\\n  "]\n"
}
append lists "PLATFORM_MACRO_LIB := $platform/lib/NLDM/$macro.lib\n"
append lists "PLATFORM_MACRO_LEF := $platform/lef/$macro.lef\n"
append lists "PLATFORM_TECH_LEF := $platform/lef/asap7_tech_1x_201209.lef\n"
append lists "PLATFORM_APPROVED := $out/approved_cells.txt\n"
append lists "PLATFORM_DONT_USE := $out/dont_use_cells.txt\n"
write_text $out/platform.mk $lists
puts "platform: done"
