# Top level, settings of the routed ECO

# An APB request register sits 250 um from its port buffer, and the BUFx3
# between them leaves 329 ps of slew at SS after its threshold swap. Such a
# driver takes the next larger drive in place.
set eco_upsize_slew_drivers 1

# A manager output that feeds both copies of the distribution pipe reaches
# the north copy over the manager, 103 um of M7, and its pin's driver is
# out of the top's reach. A buffer beside the pin takes the far register.
set eco_buffer_block_drivers 1

# The hold repair puts its buffers beside the path's driver, which on the
# APB inputs is the port buffer in the south band, so a BUFx2 then drives
# 150 um to the register (route-11: 401 ps of slew). They go beside their
# loads instead.
set eco_hold_buffers_at_load 1
