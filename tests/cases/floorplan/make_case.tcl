# Writes one faulty copy of a level's database, or of its settings, for the floorplan check

set case $::env(CASE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Settings copies: one setting of the good settings replaced, added or
# removed
set settings_edits {
    settings_utilization {utilization 0.40}
    settings_grid_layer {supply_pin_layer M7}
    settings_no_halo {macro_halo {}}
    layers_right {max_routing_layer M6}
    layers_setting_wrong {max_routing_layer M7}
    layers_database_wrong {max_routing_layer M6}
}
if {[dict exists $settings_edits $case]} {
    lassign [dict get $settings_edits $case] name value
    set file [open $::env(GOOD_SETTINGS)]
    set text [read $file]
    close $file
    set line [expr {$value eq "" ? "" : "set $name $value"}]
    if {![regsub -line "^set $name .*\$" $text $line text]} {
        if {$value eq ""} {
            error "no setting $name to remove"
        }
        append text "\n$line\n"
    }
    set file [open $out_dir/$case.settings.tcl w]
    puts -nonewline $file $text
    close $file
}
if {[string match settings_* $case]} {
    exit 0
}

# Database copies
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc srams_in_orient {orient} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram7_64x256 [[$inst getMaster] getName]] && [$inst getOrient] eq $orient} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Scan flops in name order, dealt into chains, the first flop's scan input
# on the chain's port and the last flop's output on its scan output
proc stitch {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                [$scan_input getNet] setDoNotTouch 0
            }
            $inst setDoNotTouch 0
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "stitch_[$inst getId]"]
                $output connect $previous
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [odb::dbNet_create $block "stitch_out_$chain"]
        $port disconnect
        $port connect $out_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "stitch_out_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
    }
}

proc first_spare_flop {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no spare flop"
}

switch $case {
    macro_rotated {
        # The east SRAM of the first pair turned about, so its pins face east
        set inst [lindex [srams_in_orient R0] 0]
        lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    macro_moved {
        # The east SRAM of the second pair moved 9.984 um south, off its partner
        set inst [lindex [srams_in_orient R0] 1]
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] - round(9.984 * $dbu)}]
        $inst setPlacementStatus FIRM
    }
    cell_in_halo {
        # A logic cell moved into the halo east of the first SRAM, on a row
        set sram [lindex [srams_in_orient MY] 0]
        foreach inst [$block getInsts] {
            if {[string match NAND2* [[$inst getMaster] getName]]} break
        }
        set row_height [[lindex [$block getRows] 0] getBBox]
        set y [expr {[[$sram getBBox] yMin] + 10 * [$row_height dy]}]
        $inst setLocation [expr {[[$sram getBBox] xMax] + round(0.540 * $dbu)}] $y
        $inst setPlacementStatus PLACED
    }
    pin_wrong_edge {
        # One bus pin moved to the north edge
        set die [$block getDieArea]
        place_pin -pin_name {dist_line_data[5]} -layer M5 -pin_size {0.024 0.096} \
            -location [list 50.028 [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary
    }
    flop_not_scan {
        # One scan flop returned to the plain flop of the same drive
        foreach inst [$block getInsts] {
            if {[string match SDFHx1_* [[$inst getMaster] getName]]} break
        }
        set name [$inst getName]
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
        [$plain findITerm CLK] connect $clock
        [$plain findITerm D] connect $data
        if {$output ne "NULL"} {
            [$plain findITerm QN] connect $output
        }
        $plain setLocation {*}$location
        $plain setPlacementStatus PLACED
    }
    row_in_gap {
        # A row of sites laid into the gap between the two pairs' backs
        set first_east [lindex [srams_in_orient R0] 0]
        set second_west [lindex [srams_in_orient MY] 1]
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        set row_y [lindex [$row getOrigin] 1]
        set x [[$first_east getBBox] xMax]
        set sites [expr {([[$second_west getBBox] xMin] - $x) / [$site getWidth]}]
        set y [expr {$row_y + 10 * [$site getHeight] * int(ceil(double([[$first_east getBBox] yMin] - $row_y) / (10 * [$site getHeight])))}]
        odb::dbRow_create $block gap_row $site $x $y R0 HORIZONTAL $sites [$site getWidth]
    }
    channel_overfull {
        # A 20% partial blockage over the first pair's pin channel, which
        # the placement filled to about half
        set west [lindex [srams_in_orient MY] 0]
        set east [lindex [srams_in_orient R0] 0]
        set halo [expr {round(2.0 * $dbu)}]
        set blockage [odb::dbBlockage_create $block [expr {[[$west getBBox] xMax] + $halo}] [[$east getBBox] yMin] \
            [expr {[[$east getBBox] xMin] - $halo}] [[$east getBBox] yMax]]
        $blockage setMaxDensity 20
    }
    spares_removed {
        # Every spare cell of the group nearest the core's centre removed
        set core [$block getCoreArea]
        set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
        set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
        set best ""
        foreach inst [$block getInsts] {
            if {![string match TIELO* [[$inst getMaster] getName]] || ![string match spare_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set tie_net [[$best findITerm L] getNet]
        $tie_net setDoNotTouch 0
        set group {}
        foreach iterm [$tie_net getITerms] {
            lappend group [$iterm getInst]
        }
        foreach inst [lsort -unique $group] {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    slvt_swapped {
        # Every other RVT logic cell turned into its SLVT twin
        set index 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} continue
            if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin_name]} continue
            if {[incr index] % 2} continue
            set twin [$db findMaster $twin_name]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
    spares_thinned {
        # The gates of every other spare group removed, ties and flops kept
        foreach inst [$block getInsts] {
            if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group] || $group % 2 == 0} continue
            if {[regexp {^(SDF|TIE)} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 0
                }
            }
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    spare_flop_own_clock {
        # One spare flop moved behind a buffer of its own, off the working leaf
        set flop [first_spare_flop]
        set clock [$flop findITerm CLK]
        set old_net [$clock getNet]
        $old_net setDoNotTouch 0
        set new_net [odb::dbNet_create $block case_spare_clock]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] case_spare_clock_buffer]
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        $clock disconnect
        $clock connect $new_net
    }
    spare_flop_off_chain {
        # One spare flop taken out of its chain: its successors take its
        # predecessor, and its scan input goes to the group's tie
        set flop [first_spare_flop]
        set previous [[$flop findITerm SI] getNet]
        set output [[$flop findITerm QN] getNet]
        foreach net [list $previous $output] {
            $net setDoNotTouch 0
        }
        foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            $load disconnect
            $load connect $previous
        }
        set tie [[$flop findITerm D] getNet]
        $tie setDoNotTouch 0
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $tie
    }
    channel_wide {
        # Lane 3 moved 4.32 um south, which widens its channel to lane 2
        set lane [$block findInst u_lane3]
        lassign [$lane getLocation] x y
        $lane setPlacementStatus PLACED
        $lane setLocation $x [expr {$y - round(4.32 * $dbu)}]
        $lane setPlacementStatus FIRM
    }
    layers_right -
    layers_setting_wrong {
        $block setMaxRoutingLayer [[[$db getTech] findLayer M6] getRoutingLevel]
    }
    layers_database_wrong {
        $block setMaxRoutingLayer [[[$db getTech] findLayer M7] getRoutingLevel]
    }
    chains_short {
        stitch 3
    }
    chains_stitched {
        stitch 4
    }
    default {
        error "unknown case $case"
    }
}

write_db $out_dir/$case.odb
