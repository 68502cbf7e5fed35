# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps at the top
source flow/load.tcl
open_checkpoint $build_dir/taps.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. A partition's supply pins are its M6 straps, the top's
# its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$supply_pin_layer eq "M7"} {
    # Via arrays between M6 and M7 are spread to the deck's cut spacing
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch_m7 -offset 1.0
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# SRAM supply pins are M4 bars under the M5 straps. A narrow SRAM has only
# two or three core straps of each net across it, which carried its 3 mW
# with 2.1% of drop, so narrow ones get M5 straps of their own at a quarter
# of the core pitch.
set wide_srams {}
set narrow_srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name ni $sram_masters || $master_name in [concat $wide_srams $narrow_srams]} continue
    if {[$master getWidth] < $narrow_sram_width * [[ord::get_db_block] getDbUnitsPerMicron]} {
        lappend narrow_srams $master_name
    } else {
        lappend wide_srams $master_name
    }
}
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[llength $wide_srams]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $wide_srams -halo $halo
    add_pdn_connect -grid sram -layers {M4 M5}
}
if {[llength $narrow_srams]} {
    define_pdn_grid -name narrow_sram -voltage_domains CORE -macro -cells $narrow_srams -halo $halo
    add_pdn_stripe -grid narrow_sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch_m5 / 4}] \
        -offset 0.300
    add_pdn_connect -grid narrow_sram -layers {M4 M5}
    add_pdn_connect -grid narrow_sram -layers {M5 M6}
}

# Partitions join the top's M7 straps at their M6 supply pins
if {[llength $partition_views]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cells \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# M6 side straps at narrow SRAMs. A narrow SRAM lies between two of the top's
# feed columns, so its whole current runs sideways along the few 0.288 um M6
# straps that cross it, and these took most of its drop. Over each narrow
# SRAM and its halo a wide strap runs beside every M6 strap, on the side away
# from the other net, and the SRAM's M5 straps go on over the halo to join
# them. The side straps are not pins, so the feed points stay where they are.
proc shapes_in {net x0 y0 x1 y1} {
    set found {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                lappend found $shape
            }
        }
    }
    return $found
}

if {$side_strap_width > 0 && [llength $narrow_srams]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo_width [expr {round($macro_halo * $dbu)}]
    set column_pitch [expr {round($strap_pitch_m5 / 4 * $dbu)}]
    set side_width [expr {round($side_strap_width * $dbu)}]
    set side_spacing [expr {round(0.096 * $dbu)}]
    set side_straps 0
    set side_vias 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $narrow_srams} continue
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - $halo_width, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo_width, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo_width, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo_width, [$core yMax])}]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set other_net [$block findNet [dict get {VDD VSS VSS VDD} $net_name]]

            # The SRAM's M5 straps, the M6 straps and the vias between them
            set columns {}
            set rows {}
            set via ""
            set vias [dict create]
            foreach shape [shapes_in $net $x0 $y0 $x1 $y1] {
                if {[$shape isVia]} {
                    set master [$shape getBlockVia]
                    if {$master ne "NULL" && [[$master getBottomLayer] getName] eq "M5"} {
                        set via $master
                        dict set vias "[expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]" 1
                    }
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "M5" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
                    lappend columns [list [$shape xMin] [$shape xMax]]
                } elseif {$layer eq "M6" && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
                    lappend rows [list [$shape yMin] [$shape yMax]]
                }
            }
            set other_rows {}
            foreach shape [shapes_in $other_net $x0 $y0 $x1 $y1] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
                    lappend other_rows [list [$shape yMin] [$shape yMax]]
                }
            }
            if {![llength $columns] || ![llength $rows] || $via eq ""} continue
            set wire [odb::dbSWire_create $net ROUTED]

            # M5 straps at the SRAM's own pitch, over the SRAM and its halo
            lassign [lindex [lsort -integer -index 0 $columns] 0] left right
            set width [expr {$right - $left}]
            set left [expr {$left - ($left - $x0) / $column_pitch * $column_pitch}]
            set centres {}
            for {set x $left} {$x + $width <= $x1} {incr x $column_pitch} {
                odb::dbSBox_create $wire [$tech findLayer M5] $x $y0 [expr {$x + $width}] $y1 STRIPE
                lappend centres [expr {$x + $width / 2}]
                incr side_straps
            }

            # A side strap beside each M6 strap, where the other net leaves room
            set levels {}
            foreach row [lsort -unique -integer -index 0 $rows] {
                lassign $row bottom top
                lappend levels [expr {($bottom + $top) / 2}]
                set above [list [expr {$top + $side_spacing}] [expr {$top + $side_spacing + $side_width}]]
                set below [list [expr {$bottom - $side_spacing - $side_width}] [expr {$bottom - $side_spacing}]]
                set side ""
                foreach candidate [list $above $below] {
                    lassign $candidate low high
                    if {$low < $y0 || $high > $y1} continue
                    set free 1
                    foreach other $other_rows {
                        lassign $other other_low other_high
                        if {$other_low < $high + $side_spacing && $other_high > $low - $side_spacing} {
                            set free 0
                        }
                    }
                    if {$free} {
                        set side $candidate
                        break
                    }
                }
                if {$side eq ""} continue
                lassign $side low high
                odb::dbSBox_create $wire [$tech findLayer M6] $x0 $low $x1 $high STRIPE
                lappend levels [expr {($low + $high) / 2}]
                incr side_straps
            }

            # Vias at every crossing that has none
            foreach x $centres {
                foreach y $levels {
                    if {[dict exists $vias "$x $y"]} continue
                    odb::dbSBox_create $wire $via $x $y STRIPE
                    incr side_vias
                }
            }
        }
    }
    puts "Power grid: $side_straps side straps and $side_vias vias at narrow SRAMs"
}

# A row whose rail has no via up to the straps over a long stretch draws its
# current along the rail alone. At the top the generator trims each channel strap
# back to its last M6 strap, which left the first channel row north of the
# manager with no via for 90 um, so such stretches of a row get a placement
# blockage.
if {$rail_via_gap > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blocked 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rails {}
        set vias [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M2"} {
                        dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M2"} {
                    lappend rails [list $y [$box xMin] [$box xMax]]
                }
            }
        }
        foreach rail $rails {
            lassign $rail y x0 x1
            set on_rail {}
            if {[dict exists $vias $y]} {
                foreach x [dict get $vias $y] {
                    if {$x >= $x0 && $x <= $x1} {
                        lappend on_rail $x
                    }
                }
            }
            set vias_here $on_rail
            set stops [lsort -integer [concat $x0 $vias_here $x1]]
            foreach left [lrange $stops 0 end-1] right [lrange $stops 1 end] {
                if {$right - $left <= $rail_via_gap * $dbu} continue
                # The rows on both sides of the rail lose that stretch, less
                # the taps and row ends already placed in it
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    if {[$box yMin] != $y && [$box yMax] != $y} continue
                    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
                    set start [expr {max($left, [$box xMin])}]
                    set end [expr {min($right, [$box xMax])}]
                    set fixed {}
                    foreach inst [$block getInsts] {
                        set cell [$inst getBBox]
                        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
                        if {[$cell xMax] <= $start || [$cell xMin] >= $end} continue
                        lappend fixed [list [$cell xMin] [$cell xMax]]
                    }
                    foreach cell [lsort -integer -index 0 $fixed] {
                        lassign $cell cell_left cell_right
                        if {$cell_left > $start} {
                            odb::dbBlockage_create $block $start [$box yMin] $cell_left [$box yMax]
                            incr blocked
                        }
                        set start [expr {max($start, $cell_right)}]
                    }
                    if {$end > $start} {
                        odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]
                        incr blocked
                    }
                }
            }
        }
    }
    puts "Power grid: $blocked row stretches blocked, their rails more than $rail_via_gap um from a via"

    # A stretch left open between blocked ones and holding no tap would
    # carry cells whose n-well reaches no tap, since fill stops at the
    # blockages (route-13 top: one such well at 58.8, 182.7 um), so it is
    # blocked as well
    set islands 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set covered {}
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]} {
                lappend covered [list [$area xMin] [$area xMax]]
            }
        }
        if {$covered eq ""} continue
        set cells {}
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
            if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
            lappend cells [list [$cell xMin] [$cell xMax] [[$inst getMaster] getType]]
            lappend covered [list [$cell xMin] [$cell xMax]]
        }
        set start [$box xMin]
        set open {}
        foreach stretch [lsort -integer -index 0 $covered] {
            lassign $stretch left right
            if {$left > $start} {
                lappend open [list $start $left]
            }
            set start [expr {max($start, $right)}]
        }
        if {[$box xMax] > $start} {
            lappend open [list $start [$box xMax]]
        }
        foreach stretch $open {
            lassign $stretch left right
            set tapped 0
            foreach cell $cells {
                lassign $cell cell_left cell_right type
                if {$type eq "CORE_WELLTAP" && ($cell_right == $left || $cell_left == $right)} {
                    set tapped 1
                }
            }
            if {!$tapped} {
                odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
                incr islands
            }
        }
    }
    puts "Power grid: $islands open row stretches without a tap blocked"
}

save_checkpoint $build_dir/pdn.odb
