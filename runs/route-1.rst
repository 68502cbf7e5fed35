Routing 1: the first pass through clock trees, routing and GDS
==============================================================

This pass took the partitions from placement to GDS with the flow's new
stages (scan stitch, clock tree, global and detailed routing, fill, GDS and
views), at commit 065f2f0 for the flow and ae0bc3d for the RTL. The figures
come from the flow's own logs unless a line names a sign-off run.

Clock trees
-----------

The first trees were built with RVT buffers and the RTL's x1 clock gates. The
manager's registers then sat 381.8 ps from its clock pin on average, over the
partition's 280 to 310 ps, and the lane's 472.7 ps. Two causes showed in the
paths. A clock gate's branch is built below it and the tree builder balances
every branch to the slowest, and in the lane one gate fed registers across the
whole 225 um width. The tree builder also added seven delay buffers (170 ps)
at the root of the lane's ungated registers to match those branches::

    37.4   63.4 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
    ...
    26.2  235.9 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)

LVT clock cells, x3 clock gates, and gates copied when their registers spread
over more than 50 um brought the mean register latency to 289.6 ps in the
manager and 309.3 ps in the lane, both in the window. The spread within a
partition is still about 80 ps at SS with the late derate (276 to 357 ps in
the manager, measured on the tree before repair with M5 wire estimates), which
is where the port-skew misses below come from.

The lane's window and current segment registers were clock gated by enables
that come out of the segment step. Once the tree was built, those gates'
enable checks missed by 216 ps, because a gate is clocked ahead of its own
registers by the delay of its branch. They now load on plain enables (commit
ae0bc3d), and the lane's worst path after the tree went from -216 ps to
-117 ps before repair and -3.7 ps after it.

Hold and area
-------------

The first manager tree needed 6,393 hold buffers, 466 um2 or 11% of the
cells, and its global routing did not converge. Most of them sat on the SRAM
data inputs, which need 50 ps of hold at every corner (1,171 of the 1,592
failing endpoints at FF). With the kit's HB delay cells freed for hold repair
only, the manager's hold repair cost 2.1% of area, and utilization after the
tree fell from 73.5% to 68.5% of the core less macros.

Global routing
--------------

With the platform's adjustment of a quarter on every layer, the manager's
global routing still overflowed after 50 rounds, and the tree builder's
clock rules were dropped one net per round. The overflow lay over the
western SRAM column (x from 10 to 50 um), where the 512-bit values data
crosses the SRAMs on M5 and M6 to the shared pin channel:

=================  ==========  ==========  =========
Adjustment         M4          M6          Total
=================  ==========  ==========  =========
0.25, 3 rounds     1,518       3,079       5,549
0.10, 10 rounds    0           4           4
0.00, 10 rounds    0           0           0
=================  ==========  ==========  =========

The flow now keeps a tenth of each layer back and removes the clock rules
before global routing. The lane's setup repair on global-route parasitics
made no progress in 40 minutes on 971 failing endpoints (WNS -54.0 ps), so it
is skipped at the lane and left to the tree stage and to the routed design.

Results
-------

Both partitions route with no router or DRC violations and pass LVS. The
figures are the sign-off command's, from its full runs on the databases that
the flow at commit 11c2857 builds (``build/signoff/pme_manager`` and
``build/signoff/pme_lane``):

=============  =========  =========  ==========  =========  ===========  ======
Level          Setup SS   Hold       Clock       Port skew  Drop         Util.
=============  =========  =========  ==========  =========  ===========  ======
pme_manager    -19.1 ps   -8.7 ps    308 ps      111 ps     2.12% VDD    77.8%
pme_lane       -97.7 ps   +0.8 ps    321 ps      22.6 ps    0.88% VSS    71.7%
=============  =========  =========  ==========  =========  ===========  ======

Clock is the mean register latency at SS, port skew the spread of the port
registers around it (at most 55.5 ps), drop the worse rail (1.0% allowed),
and utilization the cells, taps and macros over the core.

The manager passed 23 checks and failed five:

* slack: setup -19.1 ps on two endpoints, hold -8.7 ps at FF on 44 input
  paths (``s_vals_tdata`` into the spill register);
* clocks: port registers spread 111 ps around their mean at SS, and 40
  register clock pins see up to 102 ps of slew at TT (at most 60 ps);
* electrical: 64 pins over the 320 ps slew limit at SS, most behind HB delay
  cells that drive large loads, and two scan inputs that meet logic without a
  port buffer;
* ir: 2.12% on VDD and 1.75% on VSS at the pattern store's control SRAM;
* record: no recorded figures yet.

An earlier run (``build/signoff/so_manager_lt``) also failed structure on 82
inputs that the function does not read. They stand in the configuration with
their reasons now.

The lane passed 22 checks, among them equivalence, crossings, LVS, DRC, the
drop (0.85% and 0.88%), coverage (99.7% of lines, 99.2% of branches) and
mutants (27 of 30, 20 of 20). It failed six:

* slack: setup -97.7 ps at SS on 1,245 endpoints, all in the segment step, for
  example from ``u_compare.copy[0][27]`` to ``u_window.advanced[65]``. The
  lane skips setup repair on global routes (see above) and has no routed ECO
  yet, so this is the tree stage's -3.7 ps after routing;
* clocks: 34 register clock pins see up to 114 ps of slew at TT;
* electrical: 46 pins over 320 ps at SS, on the window's saved copy and the
  clock gates' test enables;
* gatesim: the manager's RTL collector, simulated beside the lane's netlist
  from a random start, fires its assertions at the first clock edge, before
  reset has cleared its error registers. The fix (checking them only while
  ``rst_n`` is high) changes the manager's synthesized netlist, so it waits
  for the manager's next rebuild;
* structure: ``test_mode`` is unread, now allowed with its reason;
* record: no recorded figures yet.

The first lane database had given each SRAM's clock buffer and its net the
same name, which the SPEF reader and Yosys both reject (five SRAM clock nets
without parasitics, and no netlist for equivalence). The net now has a name
of its own and the lane was built again from its tree.

The project's own checks on these databases: the scan shift simulation passes
on the manager's four chains of 1,233 flops (Icarus, 59 s) and on the lane's
four chains of 1,659 flops (185 s). Run on the top's netlist after its tree
(not routed) with both partitions' final netlists, in Verilator, all 23
chains shift through the partitions (220 s); this stands in until the top
has a final netlist, and Verilator starts flops at random values rather
than X. The
floorplan check on the final databases passes at the lane (SLVT 7.4%, spares
2.17% within 16.2 um) and at the manager but for three spare flops on clock
leaves with no working flop (SLVT 1.3%); the four-state reset simulation of the
top's RTL passes. Flat timing and the drop shares need the routed top and were
not run.

The top
-------

The top was floorplanned and placed against the routed partitions' views,
and its tree built (commit 89395a8). Its channels are now 31 rows (8.37 um),
since the lanes grew a row in their last synthesis and 32-row channels left
the APB band 7.8 um tall, under its 8 um. The registers' mean latency came to
513.2 ps, in the window with no root delay, but the trunks to the partition
pins missed their 230 to 240 ps::

    Clock trunk to u_lane0/clk: 380 um, 7 repeaters, 0 padding buffers, 366.5 ps, window 230 240
    Clock trunk to u_lane1/clk: 295 um, 5 repeaters, 0 padding buffers, 304.0 ps, window 230 240
    Clock trunk to u_lane2/clk: 179 um, 3 repeaters, 1 padding buffers, 251.0 ps, window 230 240
    Clock trunk to u_lane3/clk: 97 um, 2 repeaters, 3 padding buffers, 246.0 ps, window 230 240
    Clock trunk to u_manager/clk: 186 um, 4 repeaters, 0 padding buffers, 256.2 ps, window 230 240

The trunks run at about 80 ps per 100 um against the plan's 45, and each
padding buffer adds more than the window's 10 ps.

Global routing of the top did not converge. After three rounds the overflow
was 207,483, almost all on M3 and M5 over the partitions, whose views block
M1 to M6, while M7 carried 1.4% of its capacity. The router's 3D mode
(``-use_cugr``, a trial outside the flow) left 19,804. The distribution pipe
registers are the cause we can see: both copies, 512 registers each, were
placed between y = 176 and 290 um, around the manager and the free area east
of it, rather than along their own channels (north 283.8 to 292.1 um, south
175.5 to 183.9 um), so that each bus has to spread along the channels and
cross the partitions to reach the lanes' pins. The next pass places each copy
in its channel under its lane's pins, before any other change to the top.

What this pass leaves for the next: repair of slew after hold repair, a
clock-slew limit for the tree, the port registers' spread, a routed ECO for
the last setup and hold misses, and the floorplan of the manager's values
path across its western SRAMs.
