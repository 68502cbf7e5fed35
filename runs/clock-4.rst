Clock 4: the lane's tree without the tree builder's padding
===========================================================

Route-5's lane registers sat 307 to 376 ps after the lane's clock pin, and
partitions-1's 346.3 to 389.6 ps (mean 343.8 ps), against the plan's 280 to
310 ps. The entry buffer was already the smallest it could be made late
(BUFx16f, no delay buffers), so the tree below it was too long. Route-4's
lane, built from the same netlist with its pins one track further east, had
landed at 292.8 ps.

We ran the tree stage up to the balancing step on the placed databases of
partitions-1 (commit 4688ccd) and route-4, at 6 threads, and wrote each
clock pin's latency at SS with the list of tree cells above it. The
difference between the two placements is in the tree builder's delay
buffers (``delaybuf_*``), which it adds after the build to pad every
branch to its own estimate of the latest gated branch:

.. code-block:: text

   partitions-1: [INFO CTS-0036]  inserted 26 delay buffers
   route-4:      [INFO CTS-0036]  inserted 16 delay buffers

   bank_batch[0] (ungated), partitions-1, 344.6 ps:
     clkbuf_leaf_46_clk_regs  clkbuf_3_6_0_clk_regs  clkbuf_1_1_0_clk_regs
     clkbuf_0_clk_regs  clkbuf_regs_0_clk  delaybuf_25_clk ... delaybuf_21_clk
     clock_delay_0

Five of them stand in a chain at the root of the ungated tree, so every one
of the 2,053 ungated registers carried about 100 ps of padding, and the gated
branches carried up to four more each. The latest gated branch on
partitions-1's placement was a window bank gate (``u_window.u_odd1_gate``)
with 134 registers under a three-level subtree, which stays 60 ps behind
the rest even without the padding.

Two changes in the lane's tree stage: the builder's delay buffers are taken
out right after the build (our own balancing then pads early subtrees to the
latency that a tenth of the pins exceed, as before), and a gate copy drives
at most 64 registers. The manager keeps its tree as it was, since it signs
off with it.

================================  ==============  ==================  =============
Tree stage probe                  Raw pins, ps    Landed at SS, ps    Mean after
                                                                      pin, ps
================================  ==============  ==================  =============
partitions-1, flow of 4688ccd     292.1 - 390.6   346.3 - 389.6       343.8
route-4 placement, same flow      258.8 - 324.3   not run             not run
partitions-1, padding out         225.2 - 368.6   297.3 - 357.9       294.5
route-4, padding out              227.2 - 311.0   298.0 - 319.2       292.7
partitions-1, padding out,        225.3 - 373.2   295.3 - 361.9       292.4
gates clustered 2 within 10 um
partitions-1, padding out,        225.8 - 298.8   307.8 - 331.3       302.0
64 registers a gate
route-4, padding out,             225.5 - 302.3   308.8 - 333.3       302.1
64 registers a gate
================================  ==============  ==================  =============

Landed figures are the clock pins' latencies as the stage reports them, and
the mean counts from the entry buffer's input, as the flat timing counts. With both changes the spread is
23.4 and 24.5 ps on the two placements, against 43.3 ps before, and the
mean lands inside the window with a BUFx4 entry buffer and one delay buffer.
Tighter gate clustering in the tree builder did not help. The
``-delay_buffer_derate 0`` option of the tree builder left its padding as it
was (26 and 16 buffers again).

The probes stop before the setup and hold repair of the tree stage and
before routing, so the routed figures and the trim come from the next full
build. The lane's setup miss lies in its data path and is not touched here.
