# Top level, settings of the routed ECO

# An APB request register sits 250 um from its port buffer, and the BUFx3
# between them leaves 329 ps of slew at SS after its threshold swap. Such a
# driver takes the next larger drive in place.
set eco_upsize_slew_drivers 1
