Routing 8: the release build from an empty folder
=================================================

The partitions were built by make from an empty build folder in a fresh
clone (``/var/cache`` on this machine) at commit b70a9ca, both at once, each
flow stage at 6 threads: ``make -f flow/flow.mk abstract`` for the lane and
for the manager, the first step of ``make signoff``, from 13:55 to 15:50.
The clone was then brought forward to 7d85eaf, whose partition inputs are
b70a9ca's by content, and ``make signoff SIGNOFF_FLAGS=--record`` ran in it
from 15:56; make judged the partitions' stages up to date by their content
hashes and built the top from synthesis and the second stepping in the run.

Every partition database came out equal byte for byte to route-7's (and so
route-6's): the synthesized netlists, every stage's database, the final
database, the LEF and the three Liberty views; only the GDS files differ,
in their header's date. The lane and the manager of this build are
therefore the ones that route-6 and route-7 signed off, now rebuilt without
a seeded folder.

The top's stages are not all repeatable in that sense. Trial A of record
top-2 built the top from the same inputs (route-7's top stages up to
placement, which this build's equal byte for byte), and its tree-stage
database has the same content (the same DEF and the same global routes
once sorted) but its objects in another order; detailed routing then
differs from the track assignment on (6,178 against 6,158 vertical wires),
and so do the final figures by a few ps. Both ran at 6 threads, trial A on
a machine less loaded.

The release bars (``signoff run --release``, the commands of ``make
release``) ran beside the build, each level as its sign-off run finished.

Flow times: the partitions from an empty folder 1 hour 55 minutes side by
side (the lane's tree stage 60 minutes, its detailed route 40); the top 68
minutes from synthesis to GDS (detailed route 28 minutes, the repair stage
28 minutes, whose incremental route went from 11 violations to 0); the
partitions' sign-off runs 22 minutes (lane) and 13 minutes (manager), the
top's 22 minutes. The second stepping's lane took four routes, the first
three stopping on DRT-1231 at the same three scan enable pins as in
route-7 (``u_loader.entry[6].value[15]``,
``u_sequencer.u_queue.entries[545]``, ``u_results.store_word[7].value[12]``),
and its final database equals route-7's byte for byte (17:03 to 18:29).

What changed at the top
-----------------------

The top's flow is route-7's with ``keep_input_port_nets`` (record top-2,
trial A): the hold cells for the out stage now stand behind the port
buffer on the two branches that fail hold, and the out stage's setup
passes. The repair stage found 6 slew pins and hold at +1.5 ps (FF) on
the extracted top, swapped 9 drivers to a faster threshold, inserted 2
hold buffers and routed them::

    ECO before, ff: setup 197.3 ps, hold 1.5 ps
    ECO threshold swaps: 9, setup -73.4 ps, hold 1.5 ps, 3 slew violations
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO after, ss: setup -73.5 ps, hold 30.3 ps
    ECO after, ff: setup 197.3 ps, hold 8.1 ps

Sign-off of the top::

    pass setup/func/SS: 0.016051 ns (at least 0), m_res_tready to
      m_res_tkeep[2]$_SDFFE_PN0P_/D
    fail output_setup/func/SS: -0.072208 ns (at least 0),
      u_lane0/scan_out[3] to scan_out[3]; 3 of 133 endpoints miss, by
      0.1523 ns in all
    fail slew/func/SS: 5 pins over; worst request_index[7]$_DFF_P_/D
      0.4704 ns (at most 0.32), hold2256/Y 0.3768 ns (at most 0.32)

The scan outputs' nets are the ones that record top-2 follows; trial B of
that record, in the flow from ca6401e, passes them.

Sign-off
--------

==========================  ====================  ====================  ====================
Figure                      Lane                  Manager               Top
==========================  ====================  ====================  ====================
verdict                     OPEN (slack)          PASS, 27 checks       OPEN (ir, slack,
                                                                        electrical, levels)
release bars                FAIL (slack)          PASS, 28 checks       FAIL (ir, slack,
                                                                        electrical, levels)
setup at SS                 -76.7 ps, 919 ep.     +0.3 ps               registers +16.1 ps;
                                                                        outputs -72.2 ps, 3 ep.
hold, worst                 +3.5 ps FF            +8.2 ps FF            +8.1 ps FF
clock skew, clock slew TT   24.4 ps, 51.7 ps      25.1 ps, 58.7 ps      44.2 ps, 47.2 ps
port registers from mean    12.6 ps               13.8 ps               7.7 ps (clk), 24.8 ps
                                                                        (pclk)
slew over 320 ps at SS      0                     0                     5 pins, 470.4 ps
static drop                 0.83%                 0.82%                 tool: 9.20%
routing, DRC, LVS           pass                  pass                  pass
==========================  ====================  ====================  ====================

The partitions read as in route-7, being the same databases. The top's
verdict is OPEN, its misses all on pending rows; route-7's read FAIL
because its slack row had been removed before that run. The drop check's
point load at the top (9.20% and 8.92%) and the frozen check's stops at
the second stepping were tried again with signoff 1.6d in this run and are
unchanged. The project's own drop check at the top reads 9.95 mV (1.58%)
on VDD and 9.12 mV (1.45%) on VSS, as before.

Flat timing and the clock window
--------------------------------

=================================  =====================  =====================
Figure (flat, with the derates)    route-7                route-8
=================================  =====================  =====================
setup, func SS                     -108.9 ps, 3,730 ep.   -76.7 ps, 3,683 ep.
hold, func SS                      +28.1 ps               +30.5 ps
hold, func FF                      +3.5 ps                +3.5 ps
setup and hold, shift              +463.6 ps, +8.1 ps     +462.8 ps, +8.1 ps
latest clock pin, SS               582.4 ps (cap 595)     582.7 ps
skew, SS                           113.4 ps (limit 100)   113.3 ps
skew, FF                           92.1 ps                91.7 ps
window, nominal SS                 493.7 to 554.7 ps      494.1 to 554.9 ps
partition pins, SS                 229.8 to 237.5 ps      230.0 to 237.5 ps
=================================  =====================  =====================

The flat setup miss is now the lanes' segment step alone (-76.7 ps in each
lane); the top's out stage no longer misses. The skew at SS has the same
cause as in route-7: the top's south pipe registers are the earliest pins,
each partition's own tree spreads 32 to 37 ps flat, and the derates add
about 53 ps.

Second stepping
---------------

The lane's edit took the same 12 spare cells as in route-7 (early exit 2,
NOT LIKE 10) and its final database equals route-7's, so its figures are
record respin-4's: the done term -8.2 ps at the base and +122.4 ps after
the edit at SS (hold +112.5 and +141.9 ps at FF), the match bit +48.3 and
-23.8 ps at SS (hold +124.3 and +141.2 ps at FF), read again on this
build's databases. Both XOR runs pass through M1 (lane 19 layers, top 20)
and the bad input fails with 101 differences on 14 layers. The respin lane
signs off OPEN with 26 checks passed (frozen: the 41 VIA12 that the check
reads as M1 changes; slack: the base's step), and the respin top OPEN with
23 (frozen and goals: the check's stop at the top's own database; ir,
slack, electrical and levels as at the base top).

Release bars
------------

=================  ==========================================================
Run                ``signoff run --release``
=================  ==========================================================
pme_manager        SIGNOFF PASS, 28 checks
pme_lane           SIGNOFF FAIL, 27 passed; failed slack
pme_top            SIGNOFF FAIL, 25 passed; failed ir, slack, electrical,
                   levels
pme_lane_respin    SIGNOFF FAIL, 27 passed; failed frozen, slack
pme_top_respin     SIGNOFF FAIL, 24 passed; failed frozen, ir, slack,
                   electrical, levels, goals
=================  ==========================================================

An open item fails under the release bars, so each level but the manager
fails on its pending rows, as it came.

``make signoff`` ended with ``make: *** [Makefile:84: signoff] Error 1``,
as it must while any level is short of SIGNOFF PASS and the flat timing
misses. ``make handoff`` wrote the base's views into ``build/handoff`` and
the second stepping's into ``build/handoff_respin``, each with its manifest
of files and checksums. Own checks in the run: scan shift of every chain
at every level, the mutant proofs (0 cases missed), the floorplan checks of
every final database, the top's drop, the drop shares (2.41% of 3%), the
views' latency against the netlists, the result latency in every bench
run, the four-state reset check (``own checks passed``), and the flat
timing above.
