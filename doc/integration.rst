PME integration notes
=====================

``pme_top`` is a hardened ASAP7 block of 229.392 um by 458.730 um that uses
the layers M1 to M7. Rows enter on two AXI4-Stream inputs at its west edge,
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
together and released in any order. ``rst_n`` is also the reset of the stream
neighbours, so after it each stream starts with a new chunk. A PAT_CTRL write
whose access meets a fall of ``rst_n`` can leave its segment undefined, whether
it ends with ``pslverr`` or not, because the fall may reach the pattern
store's write registers at different ``clk`` edges. Software rewrites a slot
that it wrote around a core reset. In shift mode both clocks run at 100 MHz.

Every register and SRAM clock pin receives ``clk`` 510 to 550 ps after the
``clk`` pin at SS. With the 5% late derate that is at most 578 ps, against the
specification's cap of 595 ps, and the skew at the derates is at most 93 ps. A
neighbour balances its port registers to the middle of that window, about
530 ps at SS, and needs no longer tree. ``pclk`` reaches its registers within
595 ps with at most 100 ps of skew.

The build route-16 meets the cap at both corners and the skew at FF; at SS
its skew is over the specification's 100 ps, an open item of the block.
Measured flat at SS, the latest clock pin is at 592.2 ps with the late
derate, the pins span 512.0 to 564.0 ps nominal, and the skew at the
derates is 105.8 ps (91.2 ps at FF). ``pclk`` reaches its latest register at
257.8 ps with the derate, with 84.5 ps of skew. The top's tree reaches the
partitions' pins at 226.8 to 234.0 ps and their trees take 287.0 to
330.0 ps from there. Every port register passes the sign-off command's
port skew check at every level. A neighbour that balances to 530 ps is
within 18 ps of the earliest register and 34 ps of the latest.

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
draw about 133 mW at 900 MHz, 81 mW of it assumed for the SRAMs. In the
build route-16 the partitions dropped 0.83% (lane) and 0.82% (manager)
and the top 1.60% on VDD and 1.53% on VSS, measured by the
project's own check with each partition's current at its feed crossings,
which leaves the chip's grid 0.57% of the 3% on VDD.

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

Every view is written from the final databases of a sign-off build, with
``make handoff`` after ``make signoff`` in the same checkout. Each level gets
a folder of its own in ``build/handoff``, and the chip needs all three,
since ``pme_top`` instantiates ``pme_manager`` once and ``pme_lane`` four
times as blocks. For a level ``pme_lane`` the folder ``build/handoff/pme_lane``
contains:

=================================================  ===========================================================
File                                               Contents
=================================================  ===========================================================
``pme_lane.gds``                                   layout (the top's has the partitions merged)
``pme_lane.lef``                                   abstract with pins, supply pins and obstructions
``pme_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``      timing model at one corner, functional mode
``pme_lane.v``                                     netlist without physical-only cells
``pme_lane_physical.v``                            netlist as placed, with fillers and taps
``pme_lane_ss.spef``, ``_tt.spef``, ``_ff.spef``   parasitics, one file for each corner
``pme_lane.func.sdc``, ``pme_lane.shift.sdc``      constraints for each mode (ps and fF)
=================================================  ===========================================================

========  =======  ===========
Corner    Supply   Temperature
========  =======  ===========
SS        0.63 V   100 C
TT        0.70 V   25 C
FF        0.77 V   0 C
========  =======  ===========

``build/handoff/MANIFEST.txt`` lists every file with its size and SHA-256,
and the commit of the checkout that wrote them (``git describe --always
--dirty``). Run the target in the checkout that built the databases, with no
local change, so that the commit is the build's own and carries no
``-dirty``. A view is rewritten only when the content of its inputs changes,
and a view that can't be written stops the target. The ``.hash`` files beside
the views are the flow's record of those inputs, and the logs are in
``build/handoff/logs``. Neither is part of the hand-off.

The LEF outlines are 229.392 um by 458.730 um for ``pme_top``, 225.072 um by
78.030 um for ``pme_lane`` and 165.942 um by 99.900 um for ``pme_manager``.
The partitions' LEF and Liberty are the ones their abstract stage wrote and
the top was built against. The top's are written by the hand-off itself, in
the same way.

Liberty
~~~~~~~

Each model is written in an OpenROAD session of its own with only that
corner's libraries loaded, so that one corner's arcs can't leak into
another's. The top's model reads the partitions' models at the same corner.
The models are written without a driving cell on the inputs, because
``write_timing_model`` folds the driving cell into every arc, the clock's
included. The partitions' SDC leave ``set_driving_cell`` out when a timing
view is written, and the top's model is read from its functional SDC with
those lines dropped. With the BUFx4 left in, the top's ``clk`` to
``m_res_tvalid`` arc at SS grows by about 40 ps.

The partitions' ``rst_n`` pins carry a ``max_transition`` of 150 ps in every
model, so that the parent's repair and timing hold the reset's transition
near the BUFx4 that the partitions were signed off with (about 55 ps). The
other input pins carry no limit, and the parent must keep their transitions
near that figure too, since the arcs in the models assume it.

The clock tree's insertion is in each model as a ``min_clock_tree_path`` and
``max_clock_tree_path`` arc on each clock pin, and STA adds it only to a
propagated clock. For example, the lane's ``clk`` to ``res_valid`` path at SS
reads 158.7 ps with an ideal clock and 531.6 ps with a propagated one. The
chip must therefore propagate its clocks when it times against these views.

Netlists
~~~~~~~~

``pme_lane.v`` drops every cell with no signal pin. These are the fillers
(``FILLER`` and ``FILLERxp5`` in all three threshold flavours) and any
decaps, which LEF classes as CORE SPACER, and the taps
(``TAPCELL_ASAP7_75t_R``, CORE WELLTAP). The flow places no decaps. Tie cells
(``TIEHIx1`` and ``TIELOx1``) stay, because they drive the constant inputs of
the logic and the spare cells, and without them those nets would be
undriven in simulation and equivalence. Use ``pme_lane.v`` for simulation,
STA and equivalence, and ``pme_lane_physical.v`` for LVS. Neither netlist has
supply pins.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extraction rules have a single RC corner, so the three SPEF files
of a level are the same extraction under three names, and their SHA-256
values in the manifest are equal. The corners differ only in the cells'
Liberty.

The SDC files are written out by OpenROAD from the final database, one
session for each mode, so they need nothing from the repository. Each port
delay refers to the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), which is how the budgets in Port budgets are counted,
and the clocks are propagated. The ``set_driving_cell`` (BUFx4) and
``set_load`` (4 fF) lines stand for the block's neighbours and are replaced by
the chip's own.

Respin
~~~~~~

``make handoff HANDOFF_BUILD=build/respin`` takes the lane and the top from
``build/respin`` and the manager, which the respin leaves unchanged, from
``build/pme_manager``, and writes the views to ``build/handoff_respin``.
``make signoff`` builds the respin's databases after the base and then runs
this target.

Open items
----------

Release 1.1 is not signed off, though both partitions are. Every open item
stands in ``signoff/pending`` with its figure, and the README lists them:
the slew at partition pins in flat timing (25 pins over 320 ps at SS, on
the lanes' input nets and on pipe registers behind manager outputs), which
neither level's own sign-off reads, and the plan's own clock window checks.
The sign-off command's drop check at the top loads each partition at one
point, so its figure (9.3%) is not the block's drop; the figure above is.

Estimates
---------

The SRAMs are ASAP7 fakeram macros, whose views are typical only. Their timing
carries a 10% derate and their power is taken as 3 mW each. Every figure that
rests on them is an estimate: the timing margins of paths through the SRAMs,
the Liberty arcs that include them, the block's power and its IR drop. The
floorplan figures in the plan are estimates until the first synthesis, and
the plan's measured column replaces them.
