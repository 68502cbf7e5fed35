# PME top, routing settings read from global routing on

# Global routing keeps a tenth of each layer for the detailed router
set routing_adjustment 0.1

# The tree stage sizes the pipe nets' drivers for a straight M7 wire, but
# the router takes some of them along the channels to a free M7 column, up
# to 300 um round, so slew and hold are repaired again on the global routes.
# The incremental route after it runs with the 3D router below.
set repair_on_global_routes 1
set setup_repair_on_global_routes 0
# The incremental route after a repair takes a few of the changed nets a
# long way round, and the flow's second repair leaves those as they are: in
# trial E2 of top-3 one net ended at 611 ps of slew on the global routes.
# Further rounds of repair and incremental route took the pins over the
# limit on the global routes' estimate to none within two rounds there, and
# at sign-off trial F kept 7 pins over, against E2's 60.
set global_route_repair_rounds 4

# The top's wires may cross a partition only on M7. The router's default
# 2D stage spread them over M2 to M5 there and ended with 188,000 of
# overflow; its 3D mode, which assigns layers as it routes, left 156.
set global_route_options {-use_cugr}

# Options of detailed routing
set detail_route_options {}

# The routed repair of slew made setup worse at the top (runs/eco-2.rst),
# so the top repairs hold only, on the extracted wires. The APB side's
# registers stand up to 190 um from their pins, and the repair on the
# global routes misjudged their hold by 13 to 23 ps (runs/top-1.rst).
set eco_repair hold
# Drivers over the slew limit go to a faster threshold flavour, which
# needs no new route
set eco_threshold_swap 1
