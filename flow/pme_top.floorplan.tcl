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

# A lane's view leaves about 1 um at each end of its rows open on every
# layer, and with the core margin that makes a strip of 3.24 um from the
# die edge. The router ran 91 of the pipes' nets down these strips on M3
# instead of over the lanes on M7, up to 360 um round and 97 fF a net, so
# the strips beside the lanes are closed below M7.
set die [$block getDieArea]
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set open_left 1e9
    set open_right -1e9
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getType] ne "ROUTING"} continue
        set open_left [expr {min($open_left, [$obstruction xMin])}]
        set open_right [expr {max($open_right, [$obstruction xMax])}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        odb::dbObstruction_create $block $tech_layer [$die xMin] [$box yMin] [expr {[$box xMin] + $open_left}] [$box yMax]
        odb::dbObstruction_create $block $tech_layer [expr {[$box xMin] + $open_right}] [$box yMin] [$die xMax] [$box yMax]
    }
}

# Each copy of the distribution pipe, and the result pipes of the same two
# lanes, are fenced into the channel beside the manager under those lanes'
# pins. Left to the placer, they spread around the manager and the free area
# east of it, and their buses then had to run along the channels and over
# the partitions, where only M7 is free.
proc fence_cells {name box patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }

    # The placer keeps other cells out of a fence, so the inverters and
    # buffers at the members' pins go in with them
    set neighbours {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]] && [$cell getGroup] eq "NULL"} {
                    lappend neighbours $cell
                }
            }
        }
    }
    set members [lsort -unique [concat $members $neighbours]]
    foreach inst $members {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    set members [llength $members]
    if {$members == 0} {
        error "no cells for the fence $name"
    }
    puts [format "Fence %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name $members $x0 $y0 $x1 $y1]
}

# The fences cover the channels' rows outside the partitions' halos
proc channel_rows {lower upper} {
    global block dbu core_bottom row_height macro_halo core_left core_right
    set bottom [expr {double([[[$block findInst $lower] getBBox] yMax]) / $dbu + $macro_halo}]
    set top [expr {double([[[$block findInst $upper] getBBox] yMin]) / $dbu - $macro_halo}]
    set bottom [expr {$core_bottom + [snap_up [expr {$bottom - $core_bottom}] $row_height]}]
    set top [expr {$core_bottom + [snap_down [expr {$top - $core_bottom}] $row_height]}]
    return [list $core_left $bottom $core_right $top]
}
fence_cells north_pipes [channel_rows u_manager u_lane1] \
    {{^north_} {^lane_(line|desc)_valid\\\[[01]\\\]} {^u_dist_north\.} {^u_result_pipe[01]\.}}
# The core reset's synchronizer goes with the south pipes, beside the
# manager's reset pin and on the lanes' column of reset pins. Placed freely
# it stood over lane 3, and its buffer tree reached the manager's pin by
# way of the north channel and the die's west edge.
fence_cells south_pipes [channel_rows u_lane2 u_manager] \
    {{^south_} {^lane_(line|desc)_valid\\\[[23]\\\]} {^u_dist_south\.} {^u_result_pipe[23]\.}
     {^u_core_reset\.} {^core_rst_n\$}}

# Stream pins on the west edge and result pins on the east edge, both along
# the manager's band
set band_bottom $manager_y
set band_top [expr {$manager_y + $manager_height}]
# The handshake pins of both streams stand together at the band's south
# end, beside the channel that brings the core reset to their ready gates.
# With s_vals_tready in the middle of the edge, its gate's reset input ran
# 23 um up the 3 um strip between the die edge and the manager, among the
# data pins' buffers, and the router left two violations against the
# manager there.
set west_pins {s_offs_tvalid s_offs_tready s_offs_tlast s_vals_tvalid s_vals_tready s_vals_tlast}
for {set i 0} {$i < 128} {incr i} {
    lappend west_pins "s_offs_tdata\[$i\]"
}
for {set i 0} {$i < 4} {incr i} {
    lappend west_pins "s_offs_tuser\[$i\]"
}
for {set i 0} {$i < 16} {incr i} {
    lappend west_pins "s_offs_tkeep\[$i\]"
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

# Scan nets of the partitions run between a partition's pin and the south
# edge, across every partition below it. Left to the flow, such a net got
# two buffers after placement, and the repair on the global routes split it
# again; the incremental router took the new pieces along the channels to
# the die's east end and back. In route-7, lane 0's scan_out[2] so ran 609
# ps from its pin to the port and missed its 300 ps budget by 80.9 ps, and
# the manager's scan_out[0] broke the slew limit. Each such net gets a
# buffer in every channel between its pin and the APB band, so that no
# stretch is longer than a crossing of one partition (at most about 110 um
# of M7) and the first global route already takes each stretch straight
# over.
proc channel_bands {} {
    global block dbu core_bottom
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    set bands {}
    set y $core_bottom
    foreach interval [lsort -real -index 0 $taken] {
        lassign $interval bottom top
        if {$bottom > $y + 1.0} {
            lappend bands [list $y $bottom]
        }
        set y [expr {max($y, $top)}]
    }
    return $bands
}

proc feed_scan_nets {} {
    global block dbu core_bottom row_height port_buffer
    set bands [channel_bands]
    # The lowest band is the APB band, where the port buffer goes
    set channels [lrange $bands 1 end]
    set groups [dict create]
    set fed 0
    set added 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} continue
        set net [$bterm getNet]
        set pin ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set pin $iterm
            }
        }
        # The top's own chains start and end at its registers
        if {$pin eq ""} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        set pin_y [expr {double($pin_y) / $dbu}]
        # Channels from the pin's own down to the lowest
        set stops {}
        foreach band [lreverse $channels] {
            lassign $band bottom top
            if {$bottom < $pin_y + 1.0} {
                lappend stops $band
            }
        }
        if {![llength $stops]} continue
        # For scan_out the chain of buffers runs from the pin to the port,
        # for scan_in from the port to the pin
        if {$direction eq "in"} {
            set stops [lreverse $stops]
        }
        # The port keeps the net of its own name, or the netlist's writer
        # would join that net to the port: for scan_out the pin moves to a
        # new net at the chain's start, and the last buffer drives the
        # port's net
        set chain_nets {}
        if {$direction eq "out"} {
            set previous_net [odb::dbNet_create $block [format "scan_feed_out_%d_pin" $index]]
            $pin disconnect
            $pin connect $previous_net
            lappend chain_nets $previous_net
        } else {
            set previous_net $net
        }
        set count 0
        foreach band $stops {
            lassign $band bottom top
            set name [format "scan_feed_%s_%d_%d" $direction $index $count]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
            if {$direction eq "out" && $count == [llength $stops] - 1} {
                set out_net $net
            } else {
                set out_net [odb::dbNet_create $block ${name}_out]
            }
            # For scan_in the last buffer takes the pin's connection
            if {$direction eq "in"} {
                $pin disconnect
                $pin connect $out_net
            }
            [$buffer findITerm A] connect $previous_net
            [$buffer findITerm Y] connect $out_net
            set y [expr {round(($core_bottom + [snap_down [expr {($bottom + $top) / 2.0 - $core_bottom}] \
                $row_height]) * $dbu)}]
            # The row's orientation puts the cell's supply pins on its rails
            foreach row [$block getRows] {
                if {[[$row getBBox] yMin] == $y} {
                    $buffer setOrient [$row getOrient]
                }
            }
            $buffer setLocation $pin_x $y
            $buffer setPlacementStatus PLACED
            dict lappend groups [format "%.3f" $bottom] $buffer
            set previous_net $out_net
            lappend chain_nets $out_net
            incr count
            incr added
        }
        # The timing-driven placer takes out every buffer that it may touch
        # and buffers the nets again as it sees fit, so the nets between
        # the buffers are kept; the port's net stays free for its port
        # buffer. A kept net also keeps the repairs' buffers off it.
        foreach chain_net [concat [list $net] $chain_nets] {
            if {![llength [$chain_net getBTerms]]} {
                $chain_net setDoNotTouch 1
            }
        }
        incr fed
    }
    # In the pipe channels, which are fenced, the buffers join the fence,
    # since the global placer keeps other cells out of it. A fence of their
    # own in the other channels kept every other cell out of those: a trial
    # with one moved the APB registers and took the top's own tree 200 ps
    # off its window, and its global route overflowed.
    dict for {bottom buffers} $groups {
        set band_box ""
        foreach band $channels {
            if {[format "%.3f" [lindex $band 0]] eq $bottom} {
                set band_box $band
            }
        }
        lassign $band_box band_bottom band_top
        set group ""
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                set y0 [expr {double([$box yMin]) / $dbu}]
                if {$y0 >= $band_bottom && $y0 < $band_top} {
                    set group [lindex [$region getGroups] 0]
                }
            }
        }
        if {$group ne ""} {
            foreach buffer $buffers {
                $group addInst $buffer
            }
        }
    }
    puts "Scan nets fed through the channels: $fed nets, $added buffers"
}
feed_scan_nets

# The port buffers of the APB side and of the partitions' scan outputs stand
# in the APB band's lowest row, each beside its pin. Left to the placer, the
# APB ones gathered under the APB registers 30 to 135 um from their pins,
# the port nets ran along the 8 um band, and the incremental routes after
# the repairs then took some of the APB nets along the band to a free column
# at the die's east end and back (trial B of top-2: presetn's net 263 um for
# a span of 91 um, 596 ps of slew at the APB reset synchronizer). A scan
# output's buffer stood 90 um from its pin, on 399 ps of slew (trial E1 of
# top-3). The buffers are placed here, ahead of the taps, on sites clear of
# the columns where the taps will stand, with room for a larger drive, and
# are firm from then on. Their port nets are kept, so that neither the port
# buffering nor the placer's repair replaces them. The scan inputs keep the
# flow's buffering: with a buffer at each pin, scan_in[2] missed its budget
# into lane 0 by 148 to 159 ps in trials E2 to H, and without, it passes
# (trial I). The top's own chains, which are stitched after placement, keep
# the flow's port buffers too.
proc buffer_south_ports {} {
    global block dbu port_buffer tap_master scan_chains
    set master [[ord::get_db] findMaster $port_buffer]
    set lowest ""
    foreach row [$block getRows] {
        if {$lowest eq "" || [[$row getBBox] yMin] < [[$lowest getBBox] yMin]} {
            set lowest $row
        }
    }
    set row_box [$lowest getBBox]
    set site [[$lowest getSite] getWidth]
    # The taps stage puts a tap every 25 um from each row's start
    set lattice [expr {round(25.0 * $dbu / $site) * $site}]
    set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
    set reach [expr {round(1.5 * $dbu / $site) * $site}]

    set own_chains [concat {*}[concat {*}[dict values $scan_chains]]]
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(apb_|presetn$|scan_out\[)} $name] && $name ni $own_chains && [$bterm getNet] ne "NULL"} {
            lappend ports [list [[$bterm getBBox] xMin] $bterm]
        }
    }
    set free_x [$row_box xMin]
    set farthest 0
    foreach entry [lsort -integer -index 0 $ports] {
        lassign $entry pin_x bterm
        # The port keeps the net of its own name, or the netlist's writer
        # would join that net to the port; the core's pins move to a new one
        set net [$bterm getNet]
        set name port_[string trimright [regsub -all {[][]} [$bterm getName] _] _]
        set buffer [odb::dbInst_create $block $master $name]
        set core_net [odb::dbNet_create $block ${name}_core]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $core_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $core_net
        } else {
            [$buffer findITerm A] connect $core_net
            [$buffer findITerm Y] connect $net
        }
        $net setDoNotTouch 1

        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
        set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
        set offset [expr {($x - [$row_box xMin]) % $lattice}]
        if {$offset < $tap_width} {
            set x [expr {$x - $offset + $tap_width}]
        } elseif {$offset + $reach > $lattice} {
            set x [expr {$x - $offset + $lattice + $tap_width}]
        }
        set x [expr {max($x, $free_x)}]
        set free_x [expr {$x + $reach}]
        if {$free_x > [$row_box xMax]} {
            error "the south port buffers do not fit the APB band's lowest row"
        }
        set farthest [expr {max($farthest, abs($x + [$master getWidth] / 2 - ([$box xMin] + [$box xMax]) / 2))}]
        $buffer setOrient [$lowest getOrient]
        $buffer setLocation $x [$row_box yMin]
        $buffer setPlacementStatus FIRM
    }
    puts [format "South port buffers beside their pins: %d, farthest %.2f um from its pin" [llength $ports] \
        [expr {double($farthest) / $dbu}]]
}
buffer_south_ports
