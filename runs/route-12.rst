Routing 12: the manager's stream gates and the top's slew pins closed
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` at b0781b1 in route-11's clone,
brought forward by ``git pull``, 6 threads a stage. The ECO stage had
changed (record eco-5), so it ran at every level. The lane's came out as
route-11's and its later stages stayed as built. The manager's took 15
cells one threshold step faster and built its views again, and the top was
built again from its floorplan on them. The respin lane and the respin top
were up to date by content.

That run left the top at SIGNOFF FAIL for one reason only: its slew items
all passed, and the pending row of the top's slew pins then failed as
stale, as it must (likewise at the respin top)::

    FAIL  electrical   13 of 14 items passed, 45 s
            fail pending/*: nothing fails under the pending row pme_top:electrical: remove the row

Commit 57dd424 removed those two rows and brought the flat row up to date,
and ``make signoff SIGNOFF_FLAGS=--record`` ran again at 57dd424 in the
same clone. Every flow stage was up to date, so it reran the sign-off runs
and the project's own checks on the same databases; ``make release`` then
ran the release bars. The figures below come from the run at 57dd424
unless marked.

=====================  ===============================  ==========================
Level                  Sign-off                         Release bar
=====================  ===============================  ==========================
``pme_lane``           **PASS**, 27 passed              **PASS**, 28 passed
``pme_manager``        **PASS**, 27 passed              **PASS**, 28 passed
``pme_top``            OPEN, 27 passed; open: ir        FAIL, 28 passed; failed: ir
                       (the check's point load)         (listed)
``pme_lane_respin``    OPEN, 27 passed; open: frozen    FAIL, 28 passed; failed:
                       (the check's M1 via count)       frozen (listed)
``pme_top_respin``     OPEN, 25 passed; open: frozen,   FAIL, 26 passed; failed:
                       ir, levels, goals (each listed)  frozen, ir, levels, goals
=====================  ===============================  ==========================

Against route-11, the manager's setup goes from +0.3 to +14.6 ps (hold
+8.2 ps at FF), and the top's from +28.0 to +40.1 ps (hold +8.6 ps).

The top's ECO::

    ECO before: 7 slew and 0 capacitance violations
    ECO: threshold round 1, 7 drivers made faster
    ECO: threshold round 2, 1 drivers made faster
    ECO threshold swaps: 8, setup -44.2 ps, hold 7.0 ps, 0 slew violations
    ECO: 0 partition pins buffered
    ECO: hold round 1, 3 hold buffers moved beside their loads, hold 8.6 ps
    ECO: 3 cells added, 6 nets to route
    ECO after: 0 slew and 0 capacitance violations

This build of the top had no detoured scan feed net and no manager pin
over the limit, so the new pin buffer had nothing to do; the hold buffers'
move kept their nets short.

Own checks
----------

XOR through M1 PASS for the lane (19 layers) and the top (20), FAIL on the
bad input (101 differences on 14 layers). The scan shift passes all 23
chains of the top and every chain of the partitions. The floorplan checks
pass on every final database (SLVT: lane 9.8%, manager 1.6%, top 3.1%, the
whole block 8.3%). The top's drop with distributed partition loads reads
10.06 mV on VDD (1.60%) and 9.12 mV on VSS (1.45%), and the shares add to
2.43%. The views' clock latency, the result latency and the four-state
check pass, the mutant proofs miss no case, and the hand-off views of both
revisions were built.

Flat timing, from the b0781b1 run (the same netlists and parasitics at
57dd424):

==========================  ======================  ==================
Figure                      SS                      FF
==========================  ======================  ==================
setup, func                 +4.9 ps                 +208.1 ps
hold, func                  +16.5 ps                +3.2 ps
``clk`` skew, derated       99.1 ps (pass)          88.0 ps (pass)
``clk`` latest, derated     585.3 ps (cap 595)      372.7 ps
``pclk`` skew, derated      74.1 ps (pass)          61.9 ps (pass)
shift, setup and hold       +464.0, +15.7 ps        +716.6, +8.1 ps
slew, judged from 40045dd   25 pins over            10 pins over
==========================  ======================  ==================

The manager's clock gate that missed by 4.5 ps in route-11 is no longer
among the worst 20 endpoints; the worst is the lanes' compare at +4.9 ps.
The flat script's slew judgement, new at 40045dd, ran on this build's
netlists separately (``scripts/flat_timing.tcl`` at 40045dd, 3 threads a
run) before the run at 57dd424, which repeats it::

    FAIL electrical.func_ss             25 pins over the slew limit, worst u_lane3/input389/A at 669.6 ps (limit 320.0)

Fourteen of the pins sit on lanes' input nets and eleven on pipe registers
behind manager outputs; record eco-5 gives the cause. The plan's own clock
checks fail as before: the window 511.8 to 557.4 ps nominal (plan 510 to
550), the partitions' trees 274.2 to 320.9 ps after their pins (spreads of
31.4 to 36.6 ps) and the top's pins 226.1 to 246.5 ps (plan 230 to 240).

The second stepping's paths are those of route-11, since the lane and its
respin are the same databases.

Not checked
-----------

Flat slew across the partition pins has no fix tried. The top's slew pins
moved between builds before (one in route-10, five in route-11, none here),
so the ECO's new steps have been seen at work only on route-11's top
(record eco-5).
