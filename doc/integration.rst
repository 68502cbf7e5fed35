PME integration notes
=====================

``pme_top`` is a hardened ASAP7 block of 225 um by 450 um that uses the
layers M1 to M7. Rows enter on two AXI4-Stream inputs at its west edge,
bitmaps leave on an AXI4-Stream output at its east edge, and software reaches
it over APB at its south edge. The interface specification gives the ports,
registers and protocols. These notes give what the chip needs to place, clock,
power and test the block.

Clocks and resets
-----------------

=========  ==============================================================
Pin        At the block's pin
=========  ==============================================================
clk        900 MHz (1,111 ps), south edge
pclk       100 MHz, asynchronous to ``clk``, south edge
rst_n      core reset, active low, asserted asynchronously, at least 30 ns
presetn    APB reset, active low, asserted asynchronously, at least 30 ns
=========  ==============================================================

Both clocks must run while a reset is held. Each reset is released inside the
block through a two-stage synchronizer in its own domain, so its release needs
no timing relation to either clock. The resets may be asserted alone or
together and released in any order. In shift mode both clocks run at 100 MHz.

Every register and SRAM clock pin receives ``clk`` 510 to 550 ps after the
``clk`` pin at SS. With the 5% late derate that is at most 578 ps, against the
specification's cap of 595 ps, and the skew at the derates is at most 93 ps. A
neighbour balances its port registers to the middle of that window, about
530 ps at SS, and needs no longer tree. ``pclk`` reaches its registers within
595 ps with at most 100 ps of skew.

Port budgets
------------

A budget is the part of the cycle that the neighbour uses outside the block,
counted from the mean clock arrival at the registers on both sides. Every port
is registered close to its pin inside the block, and only the reset gate of the
stream ``tready`` and ``m_res_tvalid`` outputs lies between register and pin.

========================================  ======  ============  ======
Ports                                     Edge    Budget        Clock
========================================  ======  ============  ======
``s_offs_*``, ``s_vals_*`` (and tready)   west    400 ps        clk
``m_res_*`` (and tready)                  east    560 ps        clk
``apb_*``                                 south   4 ns          pclk
========================================  ======  ============  ======

Pins and layers
---------------

==========  =====================================================  ====  =====
Edge        Ports                                                  Pins  Layer
==========  =====================================================  ====  =====
west        ``s_offs_*``, ``s_vals_*``, facing the middle band     730   M4
east        ``m_res_*``, facing the middle band                    75    M4
south       ``apb_*``, clocks, resets, ``scan_*``, ``test_mode``   133   M5
north       none                                                   0
==========  =====================================================  ====  =====

On the west and east edges the pins lie beside the 104 um middle band,
between 188 and 292 um from the south edge. The block routes up to M7 and
blocks M1 to M7 over its whole area. The chip may route on M8 and above over
the block.

Power
-----

VDD and VSS come in on the block's M7 straps, which run north and south
across the whole die, 0.544 um wide and 20 um apart for each net. The block
expects the chip's M8 straps to cross them at most 30 um apart for each net,
and each crossing of two straps of one net is a feed point. At SS with 3 mW
for each of the 27 SRAMs, the block keeps its static drop within 3% of 0.63 V
from those feed points, 1.0% inside its partitions and 2.0% in its top. The
chip's own drop down to M8 comes on top of that. The block is expected to
draw about 133 mW at 900 MHz, 81 mW of it assumed for the SRAMs.

Scan
----

=====  ===========  =============  ==========  ==========
Mode   ``scan_en``  ``test_mode``  ``clk``     ``pclk``
=====  ===========  =============  ==========  ==========
func   0            0              1,111 ps    10 ns
shift  1            1              10 ns       10 ns
=====  ===========  =============  ==========  ==========

The block is fully scanned with 23 chains, each within one clock domain. Chains
0 to 15 are in the four lanes (four each, lane 0 first), 16 to 19 in the lane
manager, 20 and 21 in the top's ``clk`` logic and 22 in its ``pclk`` logic.
The reset synchronizers are not on the chains, and ``rst_n`` and ``presetn``
are held high while shifting. The scan flop has only an inverted output, so a
chain can invert between stages. The scan netlist gives each chain's length
and polarity.

Hand-off views
--------------

Make builds every view from the repository.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        the layout, partitions merged
LEF        the abstract, with pins, supply straps on M7 and obstructions
Liberty    one file for each corner (SS, TT, FF), written one corner at a time
netlist    Verilog, hierarchical, with scan
SPEF       one file for each corner
SDC        one file for each mode (func, shift), with the budgets above
=========  ==================================================================

Estimates
---------

The SRAMs are ASAP7 fakeram macros, whose views are typical only. Their timing
carries a 10% derate and their power is taken as 3 mW each. Every figure that
rests on them is an estimate: the timing margins of paths through the SRAMs,
the Liberty arcs that include them, the block's power and its IR drop. The
floorplan figures in the plan are estimates until the first synthesis, and
the plan's measured column replaces them.
