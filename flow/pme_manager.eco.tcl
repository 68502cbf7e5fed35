# Lane manager partition, settings of the routed ECO

# The pattern store's address inputs reach their SRAMs with 0.3 ps to spare
# at sign-off (route-11). Every path end keeps 15 ps.
set eco_setup_swap_rounds 12
set eco_setup_target 15.0

# The spill bank's clock gates take their enable from s_vals_tvalid and are
# clocked 145 ps ahead of the port's reference register. The block's budget
# gives that input 440 ps, but in flat timing the top's port buffer, its
# wire and the derates take about 45 ps more, and the path missed by 4.5 ps
# at SS (route-11). These gates keep 60 ps in the block.
set eco_setup_reserve {
    u_values_staging.u_gate_*/ENA 60.0
}

# The ECO's hold buffers sit beside their drivers, and those of the staging
# SRAMs' write data then run long wires to the macros' pins across the M5
# and M6 straps, where 34 router violations stayed (route-16). They go
# beside their loads instead.
set eco_hold_buffers_at_load 1
