# Match lane partition, routing settings read from global routing on

# Global routing keeps a tenth of each layer for the detailed router. The
# platform's quarter left the buses over the SRAMs overflowing.
set routing_adjustment 0.1

set repair_on_global_routes 1
# Setup repair on the global routes made no progress in 40 minutes on the
# lane's 971 failing endpoints, so it is left to the tree stage and to the
# routed design
set setup_repair_on_global_routes 0

# Options of the first global route
set global_route_options {}

# Options of detailed routing
set detail_route_options {}

# The routed repair is left out in the lane: on route-5's lane its route
# of 34 changed nets ended with 57 shorts and spacing violations in the
# dense rows, where every iteration after the third made no progress
set eco_repair 0
# Drivers over the slew limit go to a faster threshold flavour, which
# needs no new route
set eco_threshold_swap 1

# Routed clock trim: a subtree early or late by more than 5 ps at ss is
# swapped toward the median, as long as its ff figures stay within 15 ps of
# their own median
set clock_trim_tolerance {5.0 15.0}
set clock_trim_passes 4
