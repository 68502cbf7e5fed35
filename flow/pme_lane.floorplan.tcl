# Match lane macros and pins, in the lane's own frame: the
# distribution and result pins face the manager on the south edge, and the
# SRAMs stand along the north edge with their pin channels open to the logic

set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]

# Batch buffer SRAMs pair up by the half of the line they hold, so that the
# two banks of one half share their write data and read mux in one channel
set buffers [insts_of fakeram7_64x256]
set descriptors [insts_of fakeram7_256x32]
if {[llength $buffers] != 4 || [llength $descriptors] != 1} {
    error "expected four batch buffer SRAMs and one descriptor SRAM"
}
set buffers [lsort -command {apply {{a b} {
    set key_a [regsub {[0-9]+} $a ""]
    set key_b [regsub {[0-9]+} $b ""]
    if {$key_a ne $key_b} {
        return [string compare $key_a $key_b]
    }
    return [string compare $a $b]
}}} $buffers]

# Along the north edge from west: a pair, the second pair back to back with
# the first and two halos away, so that no row is left between their backs,
# then the descriptor SRAM's pin channel and the descriptor SRAM flush with
# the east edge. Macro rows snap to the M4 track pitch, so that
# the SRAM pins sit on tracks.
set buffer_width 33.25
set buffer_height 46.8
set macro_y [snap_down [expr {$core_top - $buffer_height}] 0.048]
set x $core_left
set pairs {}
foreach {west east} $buffers {
    set west_x [snap_down $x $site_width]
    set east_x [snap_down [expr {$west_x + $buffer_width + $pin_channel}] $site_width]
    place_fixed $west $west_x $macro_y MY
    place_fixed $east $east_x $macro_y R0
    lappend pairs [list $west_x $east_x]
    set x [expr {$east_x + $buffer_width + $pair_gap}]
}
set descriptor_width 8.36
set descriptor_height 42.0
set descriptor_x [snap_down [expr {$core_right - $descriptor_width}] $site_width]
set descriptor_y [snap_down [expr {$core_top - $descriptor_height}] 0.048]
if {$descriptor_x - ($x - $pair_gap) < $pin_channel / 2} {
    error "no room for the descriptor SRAM's pin channel"
}
place_fixed [lindex $descriptors 0] $descriptor_x $descriptor_y R0

# Pins on the south edge in bus order, the clock in the middle
set pins {}
foreach name {dist_line_valid dist_line_pattern} {
    lappend pins $name
}
for {set i 0} {$i < 256} {incr i} {
    lappend pins "dist_line_data\[$i\]"
}
foreach name {rst_n scan_en test_mode clk} {
    lappend pins $name
}
for {set i 0} {$i < 4} {incr i} {
    lappend pins "scan_in\[$i\]" "scan_out\[$i\]"
}
for {set i 256} {$i < 512} {incr i} {
    lappend pins "dist_line_data\[$i\]"
}
foreach name {dist_desc_valid dist_desc_close dist_desc_end} {
    lappend pins $name
}
for {set i 0} {$i < 32} {incr i} {
    lappend pins "dist_desc_data\[$i\]"
}
foreach name {res_valid res_ready res_match res_last res_bank_free stat_row stat_match stat_parity_error} {
    lappend pins $name
}
place_edge_pins south $pins
