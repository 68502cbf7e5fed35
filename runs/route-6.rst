Routing 6: a full build with the lane's new tree and the threshold swaps
========================================================================

``make signoff`` ran in a fresh clone of e86df50 with an empty ``build/``,
every flow stage at 6 threads, from 00:33. Commits that change no stage
that had already run were brought into the clone by fast-forward while it
ran: 94bb200 (the threshold swaps of the repair stage, record eco-3) at
00:45, when the lane was in its tree stage and the manager in detailed
routing, 84696ff (the mutant proof script) before the proofs started, and
860d3f5 (pending rows) before any sign-off run. At 03:35 the top's repair
stage stopped on a name lookup in the new swap code::

    ECO before: 10 slew and 0 capacitance violations
    Error: eco.tcl, 187 invalid command name "NULL"

A register driver's name (``cfg_pat_addr[4]``) was looked up without its
escapes. dedfbf8 fixes that, the clone was brought to it, and ``make
signoff`` ran again from 03:42. Make reran every level's repair stage,
whose script had changed, and whatever depended on its result. The lane's
and the manager's repair gave the same databases as before, so their final
stages were kept, and the top was finished from its repair stage. Every
sign-off run and check below is from this second run, on flow files equal
to those of dedfbf8.

Beside partitions-1 and route-5, the build carries the lane's tree without
the tree builder's padding and with gate groups of at most 64 registers
(record clock-4), the threshold swaps for slew in the lane and at the top
(record eco-3), the clock landing and routed trim (record clock-3), the
manager's repair stage and the spare-leaf fix, and the decided proof of
the last surviving mutant.

The pictures of each routed level (``runs/pme_*_route.png``) are from this
build's final databases (``make pictures PICTURE_STAGE=final``).

Flow times: the lane 2 hours (its tree stage 57 minutes with the new gate
groups and 653 hold buffers, detailed route 38 minutes at 14.7 GB), the
manager 51 minutes, the top 63 minutes to its repair stage (detailed route
34 minutes). Two helpers' trials shared the machine, at a load of 12 to 13
on 15 cores.

The lane's clock
----------------

==============================  ==================  ==================
Lane clock at SS                partitions-1        route-6
==============================  ==================  ==================
tree builder's delay buffers    26                  0 (taken out)
gate copies                     36                  56
landed on the estimate          346.3 - 389.6 ps    307.9 - 331.4 ps
mean after the pin, landed      343.8 ps            302.2 ps
routed spread, after the trim   32.7 ps             19.9 ps
mean after the pin, trimmed     346.1 ps            304.9 ps
sign-off skew / clock slew TT   32.7 / 53.0 ps      24.4 / 51.7 ps
==============================  ==================  ==================

Sign-off
--------

==========================  ====================  ====================  ====================
Figure                      Lane                  Manager               Top
==========================  ====================  ====================  ====================
verdict                     OPEN (slack)          PASS, 28 checks       FAIL (routing, slack,
                                                                        record)
setup at SS                 -76.7 ps, 919 ep.     +0.3 ps               +39.0 ps
hold, worst                 +3.5 ps FF            +8.2 ps FF            -3.6 ps FF, 1 ep.
clock skew, clock slew TT   24.4 ps, 51.7 ps      25.1 ps, 58.7 ps      65.3 ps, 48.4 ps
port registers from mean    12.6 ps               13.8 ps               41.2 ps
slew over 320 ps at SS      0                     0                     1 pin, 330.5 ps
static drop                 0.83%                 0.82%                 tool: 9.20%
routing                     pass                  pass                  2 router violations
DRC, LVS                    pass                  pass                  pass
==========================  ====================  ====================  ====================

The lane's only open check is its segment step (-76.7 ps on 919
endpoints, partitions-1 -79.3 ps on 1,175), whose three attempts are in
records placement-3 and placement-4. Its slew passes after one threshold
swap (``_33109_``, INVx2 R to L) and its pending row went before the
sign-off runs. The manager signs off as in partitions-1, with the same
figures. Mutant proofs: 0 cases missed, ``freed_keeps_in_use`` proved.

The top misses three ways:

- Hold at FF, -3.6 ps, on one endpoint, ``apb_pwdata[10]`` to
  ``request_wdata[10]``. The APB write data registers sit in the manager's
  band 190 um north of their pins (record eco-3), and the stage's own
  figure already read -3.6 ps before the swaps. The repair on the global
  routes left 9.4 ps there.
- Routing: the detailed router ended with two violations beside the
  manager's west edge (``[INFO DRT-0199] Number of violations = 2`` from the
  20th iteration on), a spacing on M2 and a short on M6 between ``net1865``
  and the manager's obstruction at (5.18, 205.65) um. The net's AND2 loads
  stand in the 4 um strip west of the manager, and the route reaches one of
  them along the manager's edge. Trials after the build are below.
- Record: the top's setup moved from -1.1 to +39.0 ps against
  ``runs/signoff.csv``, and the row was recorded again.

Two trials on copies of the top's routed databases followed the build, at
4 and 6 threads. Destroying ``net1865``'s wires and routing it again in a
session of its own left the same two violations through 31 iterations
(14 minutes for the router's first pass over the whole top), so the cause
is where the load stands, not the route; keeping cells out of the strip
beside the manager's edge is the next step. A hold-only repair in the
repair stage (no slew repair with new buffers, after the threshold swaps)
inserted 2 hold buffers on the APB inputs and routed their 4 nets, but its
router met the two old violations again and still held them after four
iterations, when the trial was stopped for time. The stage stops while any
violation remains, so that repair waits for the routing fix. Neither
result is in the flow.

Its slew is down to one pin (``south_line_data[427]``, 330.5 ps) after five
swaps, and the drop stays the check's point load (``tool:``). Setup passes
with 39.0 ps to spare.

Flat timing and the clock window
--------------------------------

=================================  =====================  ======================
Figure (flat, with the derates)    route-5                route-6
=================================  =====================  ======================
setup, func SS                     -83.4 ps, 4,435 ep.    -132.0 ps, 3,678 ep.
hold, func SS                      +24.2 ps               +17.7 ps
hold, func FF                      +1.6 ps                -3.6 ps, 1 ep.
latest clock pin, SS               647.2 ps (cap 595)     599.8 ps
skew, SS                           202.1 ps (limit 100)   128.2 ps
skew, FF                           123.5 ps               109.2 ps
window, nominal SS                 468.6 to 616.4 ps      496.4 to 571.2 ps
lanes' trees after their pins      307 to 376 ps          282.7 to 319.4 ps
manager's tree after its pin       243.0 to 284.2 ps      274.5 to 311.2 ps
=================================  =====================  ======================

The lanes' trees now land in the plan's window (mean about 300 ps, spread
31.7 ps flat), and the latest clock pin comes down by 47 ps to 4.8 ps over
the cap. What is left of the skew comes from the top's trunks and its own
registers. The north lanes' clock pins arrive at 242.1 to 251.8 ps at SS
and the south lanes' at 230.7 to 237.4 ps, and at FF the gap is 30 ps (162
against 130 ps), while the top's own pipe registers are the earliest pins
(``south_line_data``, 496.4 ps nominal). With the partitions' flat spread
of 32 to 37 ps, the nominal window spans 74.8 ps, and the 5% derates add
53 ps to that.

Most of the 3,678 setup endpoints are the lanes' segment step (-76.7 ps in
each lane, as in the lane's own sign-off). The worst two are new: the scan
input ``scan_in[2]`` into lane 0, timed in func mode at the scan flops' SI
pins. The lane's hold repair put a delay cell (``hold14552``, HB4xp67) on
that port, and at the top its input slew is 174.8 ps from a BUFx4 that
drives 75.9 fF to the lane, so the cell takes 634 ps where the lane alone,
with its SDC's driving cell, sees far less::

    scan_in[2] (in)                                   877.7
    input790/Y (BUFx4_ASAP7_75t_R)      slew 174.8    948.4
    u_lane0/hold14552/Y (HB4xp67)                    1582.7
    u_lane0/u_compare.window[162]$_DFFE_PP_/SI       1684.2   slack -132.0

The path carries scan data only, but the func mode run times it like any
other, so it stays a listed miss. Giving the lane's scan inputs the top's
input transition in the lane's constraints would let its hold repair size
that cell for the real slew. That was not tried.

The hold miss at FF is the top's APB input above, the same endpoint as in
the top's own sign-off.

The project's own checks
------------------------

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
scan shift                  every chain at every level (lane 4, manager 4, top 23)
floorplan and scan targets  pass at every level
mutant proofs               0 cases missed, every survivor killed or proved
top drop, own check         9.95 mV VDD (1.58%), 9.12 mV VSS (1.45%); shares add to 2.41%
partition views             each view's clock insertion, clock-to-output, setup and hold
                            equal the netlist's within 0.01 ps at SS, FF and TT
result latency              every run of the bench
four-state check            no control output unknown after reset
hand-off views              built for every level (``build/handoff``)
flat shift mode             setup +442.5 ps at SS, hold +8.1 ps at FF
==========================  ===========================================================

What failed or went unchecked
-----------------------------

The top's repair stage stopped in the first run, and the second run reused
every stage that the fix did not touch, so the build is not one run from
an empty folder. Every stage ran either on the files of dedfbf8 or on
earlier files that the later commits left unchanged. The hand-off manifest names dedfbf8-dirty, since the top's record
renewal had already rewritten ``runs/signoff.csv`` in the clone when the
views were written. The respin was not part of this build (its place in
``make signoff`` came after it, in 272f78f). The top's router violations,
its APB hold path and the scan input paths into lane 0 are new in this
build and have causes but no fix yet. The lane's hold margin is +3.5 ps at
FF alone, and holds in the flat run, where the only hold miss is the top's.
