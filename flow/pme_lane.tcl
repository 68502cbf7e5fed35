# Match lane partition settings

# Synthesis
set top pme_lane
set rtl_files [concat [lsort [glob rtl/common/*.v]] [lsort [glob rtl/lane/*.v]]]
set blackbox_rtl {}
set clock_period 1111
set partition_views {}

# Constraints
set sdc_func constraints/pme_lane.func.sdc
set sdc_shift constraints/pme_lane.shift.sdc

# Floorplan: the width is the die's core width, the height follows from
# the utilization
set fixed_side width
set min_core_height 60.0
set die_width 225.072
set core_margin 1.08
set utilization 0.46
set macro_halo 2.0
set pin_channel 30.0
# Two halos, so that no row is left between the backs of two pairs
set pair_gap 4.0
# Outline frozen at RTL freeze, die 225.072 x 78.030 um
set frozen_core {222.912 75.870}

# Scan chains in the clk domain, stitched after global placement: the
# input and output port of each
set scan_enable_port scan_en
set scan_chains [dict create]
dict lappend scan_chains clk {scan_in[0] scan_out[0]}
dict lappend scan_chains clk {scan_in[1] scan_out[1]}
dict lappend scan_chains clk {scan_in[2] scan_out[2]}
dict lappend scan_chains clk {scan_in[3] scan_out[3]}
set unstitched_scan_outputs {}

# Power grid: M5 and M6 straps, supply pins on M6
set supply_pin_layer M6
set strap_pitch_m5 4.32
set strap_pitch_m6 8.64

# Spare cell groups
set spare_reach 16.0
# Sized before placement, whose buffers dilute the share, so aim above 2%
set spare_share 0.025

# Placement and routing
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.60
set min_clock_layer M4

# Clock tree and repair after it. Hold keeps a margin for the flat timing,
# where a partition's hold paths read a few ps worse than alone.
set clock_cluster_size 20
set clock_cluster_diameter 40
# A leaf whose clock pins see more than 60 ps at ss on placement parasitics
# is split by the leaves' reach (split_slow_leaves in flow/clock.tcl), so
# that once routed they stay within the specification's 60 ps at tt
set clock_leaf_slew_limit 60.0
# The tree builder takes the clock gates for macros and clusters them over up
# to 94 um by default, and the lane's gates then got their clock over a
# 75 ps range. In the manager the same clusters made it wider.
set clock_tree_options {-macro_clustering_size 4 -macro_clustering_max_diameter 20}
set setup_margin 5
# The segment step's clock gate enables miss by about 200 ps once the tree
# is built, so repair works on the worst fifth of the failing endpoints
# only, which keeps the stage to minutes
set setup_repair_share 20
set partition_cells {}
# The partition's registers take 280 to 310 ps from its clock pin. They are
# landed by an entry buffer ahead of the tree's roots and delay buffers
# after it, all LVT, so that the routed trim can move them either way.
set clock_register_window {280 310}
set clock_entry_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_share 0.1
# The window banks' gates drive up to 134 registers each, and their branches
# came out 60 ps behind the rest on one placement. Smaller gate groups keep
# every gated branch to two levels, and the tree builder's padding to its
# latest branch is left to the level's own balancing.
set clock_gate_registers 64
set clock_builder_delays 0
set hold_margin 8
