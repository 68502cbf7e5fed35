# Clock trim on the routed design: threshold swaps of a level's clock cells
# on extracted parasitics, judged at ss with ff read beside it.
# Extraction drops the router's patches from the database, so this session
# only writes the swaps, and flow/clock_swap.tcl makes them on the routed
# database in a session of its own.
source flow/load.tcl
source flow/clock.tcl
if {[file exists flow/$level.clock.tcl]} {
    source flow/$level.clock.tcl
}
set ::clock_tree_built 1
# tt is loaded beside ss and ff for the slew limit of the common trim's
# swaps, where every partition view has it: the top, whose views are ss and
# ff only, trims by its own procedures, which make no such swaps
set corners {ss ff tt}
foreach view $partition_views {
    if {![dict exists $view tt]} {
        set corners {ss ff}
    }
}
open_checkpoint $build_dir/route.odb "" $corners

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

if {[info procs trim_level_clocks] ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/clock_trim.spef
    read_spef $build_dir/clock_trim.spef
    set_propagated_clock [all_clocks]
    set clock_parasitics extracted
    trim_level_clocks

    # The swaps keep the extracted parasitics, which reading them again shows
    read_spef $build_dir/clock_trim.spef
    report_level_clocks trimmed
}

set swaps [open $build_dir/clock_trim.swaps.tmp w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters [$inst getName]]} {
        puts $swaps [list [$inst getName] $master]
    }
}
close $swaps
file rename -force $build_dir/clock_trim.swaps.tmp $build_dir/clock_trim.swaps
