# Approved cell list check
#
# Usage: tclsh check_cell_list.tcl LIST KIT_LIB_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_cell_list.tcl LIST KIT_LIB_DIR"
    exit 2
}
lassign $argv list_file lib_dir

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return [encoding convertfrom utf-8 $data]
}

# Read the list
if {![file readable $list_file]} {
    puts "FAIL: cannot read $list_file"
    exit 1
}
set listed {}
foreach line [split [read_text $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { dict set listed $line 1 }
}
puts "check_cell_list: [dict size $listed] cells in $list_file"

# Read the kit's cells at the slow corner
set kit_cells {}
set plain_flops {}
set libraries [glob -nocomplain -directory $lib_dir asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*]
if {[llength $libraries] < 15} {
    puts "FAIL: found [llength $libraries] slow-corner libraries in $lib_dir, expected 15"
    exit 1
}
set pattern {^\s*(?:cell\s*\(\s*"?([A-Za-z0-9_]+)|(ff)\s*\(|pin\s*\(\s*"?(SI|SE)"?\s*\))}
foreach path $libraries {
    if {[string match *FAKE* $path]} continue
    set cell ""
    foreach {match name flop pin} [regexp -all -inline -line $pattern [read_text $path]] {
        if {$name ne ""} {
            set cell $name
            dict set kit_cells $cell {flop 0 SI 0 SE 0}
        } elseif {$cell eq ""} {
            continue
        } elseif {$flop ne ""} {
            dict set kit_cells $cell flop 1
        } else {
            dict set kit_cells $cell $pin 1
        }
    }
}
puts "check_cell_list: [dict size $kit_cells] cells in the kit's libraries"

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "FAIL: $text"
}

# Require every scan flop and clock gate
set required 0
dict for {cell property} $kit_cells {
    if {[string match SDFH* $cell] || [string match ICG* $cell]} {
        incr required
        if {![dict exists $listed $cell]} { fault "$cell is missing" }
    }
}
if {$required == 0} { fault "the kit shows no SDFH or ICG cell" }
puts "check_cell_list: $required scan flops and clock gates required"

# Refuse plain flops, xp33 strengths and unknown names
dict for {cell _} $listed {
    if {![dict exists $kit_cells $cell]} {
        fault "$cell is not a cell of the kit"
        continue
    }
    set property [dict get $kit_cells $cell]
    if {[dict get $property flop] && !([dict get $property SI] && [dict get $property SE])} {
        fault "$cell is a flop without scan"
    }
    if {[string match *xp33_* $cell]} { fault "$cell is an xp33 drive strength" }
}

if {$faults} {
    puts "check_cell_list: $faults faults in $list_file"
    exit 1
}
puts "check_cell_list: PASS"
