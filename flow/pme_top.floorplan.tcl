# PME top: partitions stacked north to south, lanes 0 and 1 upright, lanes 2
# and 3 mirrored so that every lane's pins face the manager, the APB band
# along the south edge. The manager stands a little in from the west edge to
# leave room for the stream pins' buffers, and the out stage fills the rest
# of its band.

set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set core_top [expr {double([$core_box yMax]) / $dbu}]

set lanes [insts_of pme_lane]
set managers [insts_of pme_manager]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3} || $managers ne {u_manager}} {
    error "expected u_lane0 to u_lane3 and u_manager"
}

# From the south: APB band, lane 3, lane 2, manager, lane 1, lane 0. Origins
# stay on the row height and on a common multiple of the site and M5 pitch.
set y [snap_up [expr {$core_bottom + $apb_height}] $row_height]
place_fixed u_lane3 $core_left $y MX
set y [expr {$y + $lane_height + $channel}]
place_fixed u_lane2 $core_left $y MX
set y [expr {$y + $lane_height + $channel}]
set manager_y $y
place_fixed u_manager [snap_up $manager_inset 0.432] $manager_y R0
set y [expr {$y + $manager_height + $channel}]
place_fixed u_lane1 $core_left $y R0
set y [expr {$y + $lane_height + $channel}]
place_fixed u_lane0 $core_left $y R0
puts [format "Floorplan: APB band %.2f um, channels %.2f um" $apb_height $channel]

# The channels between the outer and inner lanes carry only the outer
# lanes' pins, which the pipes reach over the inner lanes on M7, so the
# global placer leaves them to the wiring
foreach {lower upper} {u_lane3 u_lane2 u_lane1 u_lane0} {
    set bottom [[[$block findInst $lower] getBBox] yMax]
    set top [[[$block findInst $upper] getBBox] yMin]
    create_blockage -region [list $core_left [expr {double($bottom) / $dbu}] $core_right [expr {double($top) / $dbu}]] -soft
}

# Stream pins on the west edge and result pins on the east edge, both along
# the manager's band
set band_bottom $manager_y
set band_top [expr {$manager_y + $manager_height}]
set west_pins {}
foreach name {s_offs_tvalid s_offs_tready s_offs_tlast} {
    lappend west_pins $name
}
for {set i 0} {$i < 128} {incr i} {
    lappend west_pins "s_offs_tdata\[$i\]"
}
for {set i 0} {$i < 4} {incr i} {
    lappend west_pins "s_offs_tuser\[$i\]"
}
for {set i 0} {$i < 16} {incr i} {
    lappend west_pins "s_offs_tkeep\[$i\]"
}
foreach name {s_vals_tvalid s_vals_tready s_vals_tlast} {
    lappend west_pins $name
}
for {set i 0} {$i < 512} {incr i} {
    lappend west_pins "s_vals_tdata\[$i\]"
}
for {set i 0} {$i < 64} {incr i} {
    lappend west_pins "s_vals_tkeep\[$i\]"
}
place_edge_pins west $west_pins $band_bottom $band_top

set east_pins {m_res_tvalid m_res_tready m_res_tlast}
for {set i 0} {$i < 64} {incr i} {
    lappend east_pins "m_res_tdata\[$i\]"
}
for {set i 0} {$i < 8} {incr i} {
    lappend east_pins "m_res_tkeep\[$i\]"
}
place_edge_pins east $east_pins $band_bottom $band_top

# APB, clocks, resets and scan on the south edge, the clocks in the middle
set south_pins {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
for {set i 0} {$i < 12} {incr i} {
    lappend south_pins "apb_paddr\[$i\]"
}
for {set i 0} {$i < 32} {incr i} {
    lappend south_pins "apb_pwdata\[$i\]" "apb_prdata\[$i\]"
}
foreach name {presetn pclk clk rst_n scan_en test_mode} {
    lappend south_pins $name
}
for {set i 0} {$i < 23} {incr i} {
    lappend south_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
place_edge_pins south $south_pins
