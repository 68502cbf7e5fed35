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

# A few gated subtrees of the values staging, each behind an SLVT balance
# buffer, end 8 to 15 ps after the median at ss once routed (route-16: the
# latest 343.2 ps against 328.0), and in flat timing they set the block's
# latest clock pin. Their balance buffers go, where that keeps every sink
# within the level's span.
set eco_late_balance_tolerance 5.0

# Nets routed again from their guides along with the ECO's own. With the
# balance buffers above taken out, the router took the scan enable net5504
# along M3 straight through a stub of this clock leaf at (6.165, 33.6) um
# and reported no violation; sign-off's routing and LVS checks found the
# short. Routed together, the two nets keep apart.
set eco_route_again {clknet_3_1__leaf_u_values_staging.gclk_hold0 net5504}
