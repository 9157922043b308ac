# Cells added by the ECO

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Count the added cells
set block [ord::get_db_block]
set holds 0
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_hold_* $name]} { incr holds }
    if {[string match spare_* $name]} { incr spares }
}
puts "added_cells: $holds hold buffers (eco_hold_*), $spares spare cells (spare_*) in $::env(PICTURE_DEF)"
if {$holds == 0 || $spares == 0} {
    puts "added_cells: the DEF must hold both hold buffers and spares"
    exit 1
}

# Highlight them in two groups and draw the die without routing
# Run this part inside the window, because select refuses to highlight without one.
gui::show {
    set hold_count [select -type Inst -name eco_hold_* -highlight 0]
    set spare_count [select -type Inst -name spare_* -highlight 1]
    puts "added_cells: highlighted $hold_count hold buffers in green and $spare_count spares in yellow"
    save_image -width $::env(PICTURE_WIDTH) \
        -display_option {Layers/* false} \
        -display_option {Misc/Instances/Names false} \
        $::env(PICTURE_FILE)
} false

set size [file size $::env(PICTURE_FILE)]
puts "added_cells: wrote $::env(PICTURE_FILE), $size bytes"
if {$size >= 300000} {
    puts "added_cells: over 300 KB, draw it narrower"
    exit 1
}
