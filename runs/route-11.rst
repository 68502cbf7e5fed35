Routing 11: the release build with the lane's threshold swaps
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` at 3297f40 in route-10's clone,
brought forward by ``git pull``, 6 threads a stage, followed by ``signoff
run --release`` at every level. This build is release 1.0.

The flow stages had been run ahead in the same clone at b499c36, whose flow
files are those of 3297f40, and ``make signoff`` found every stage up to
date by content. The changed ECO stage (record eco-4) ran at every level.
The lane's came out equal byte for byte to the eco-4 trial, and the
manager's equal to route-10's, so the manager's final database and views
stayed as built. The lane's views changed by tenths of a ps, so the top was
built again from its floorplan. The respin lane's edit took the three scan
enable pins that route-10's routes had added one by one to
``reroute_pins.txt`` in this folder, routed clean at the first attempt, and
came out equal byte for byte to the eco-4 trial's, which had reached the
same list in four routes from an empty folder.

=====================  ===============================  ==========================
Level                  Sign-off                         Release bar
=====================  ===============================  ==========================
``pme_lane``           **PASS**, 27 passed              **PASS**, 28 passed
``pme_manager``        **PASS**, 27 passed              **PASS**, 28 passed
``pme_top``            OPEN, 26 passed; open: ir        FAIL, 27 passed; failed:
                       (the check's point load),        ir, electrical (listed)
                       electrical (5 pins)
``pme_lane_respin``    OPEN, 27 passed; open: frozen    FAIL, 28 passed; failed:
                       (the check's M1 via count)       frozen (listed)
``pme_top_respin``     OPEN, 24 passed; open: frozen,   FAIL, 25 passed; failed:
                       ir, electrical, levels, goals    frozen, ir, electrical,
                       (each listed)                    levels, goals
=====================  ===============================  ==========================

Against route-10, the lane passes its slack (setup -76.7 to +4.9 ps, hold
+3.5 to +3.2 ps at FF) and its power reads 34.6 mW against 34.2 mW (leakage
1.21 mW). The top's ``levels`` check passes now that both partitions pass.
The top's setup reads +28.0 ps and hold +8.5 ps.

The top's sign-off::

    figures: ... cell_area_um2=1392.1 wire_length_um=2.7412e+05 power_mw=187.95
      setup_slack_ns=0.028027 hold_slack_ns=0.0085
    fail slew/func/SS: 5 pins over; worst place1743/A 0.4011 ns (at most 0.32), scan_feed_in_6_2/A 0.3987 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst scan_feed_in_6_2/A 0.3841 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst scan_feed_in_6_2/A 0.3766 ns (at most 0.32)
    fail drop/VDD: 9.3022 % (at most 2), 58.6 mV at u_lane0 (114.696, 415.077)
    fail drop/VSS: 9.0195 % (at most 2), 56.8 mV at u_lane2 (114.696, 139.347)

The rebuilt top left more slew pins than route-10's (one, at 329.0 ps). In
its ECO stage::

    ECO before: 11 slew and 0 capacitance violations
    ECO: still over the slew limit: north_line_data[61]$_DFF_P_/D
    ECO: still over the slew limit: scan_feed_in_6_2/A
    ECO: scan_feed_in_6_1 BUFx4_ASAP7_75t_SL -> BUFx5_ASAP7_75t_SL for scan_feed_in_6_2/A
    ECO: 8 cells added, 17 nets to route
    ECO after: 5 slew and 0 capacitance violations

The threshold swaps took the pins from 11 to 2. The second has a driver
whose next drive step was taken, and the first is driven by a manager pin,
which the top cannot size. The route of the hold cells' and the resized
driver's nets then gave ``place1743/A`` (401.1 ps) and
``request_index[6]``'s D (377.3 ps), both APB request nets from the south
band, and ``hold2010/Y`` (328.0 ps), and left ``scan_feed_in_6_2/A`` at
398.7 ps. The ECO judges slew once more after that route, but repairs
nothing there.

Own checks
----------

XOR through M1 PASS for the lane (19 layers) and the top (20), FAIL on the
bad input (101 differences on 14 layers). The scan shift passes every
chain at every level. The floorplan checks pass on every final database
(SLVT: lane 9.8%, manager 1.6%, top 3.2%, the whole block 8.3%). The top's
drop with distributed partition loads reads 10.06 mV on VDD (1.60%) and
9.12 mV on VSS (1.45%), and the shares add to 2.43% (bound 3%). The views'
clock latency, the result latency and the four-state check pass.
The mutant proofs miss no case, and the hand-off views of both revisions
were built (``build/handoff``, ``build/handoff_respin``).

Flat timing:

==========================  ======================  ==================
Figure                      SS                      FF
==========================  ======================  ==================
setup, func                 -4.5 ps, 1 endpoint     +203.4 ps
hold, func                  +15.0 ps                +3.2 ps
``clk`` skew, derated       99.4 ps (pass)          87.6 ps (pass)
``clk`` latest, derated     584.7 ps (cap 595)      372.2 ps
``pclk`` skew, derated      94.3 ps (pass)          79.2 ps (pass)
shift, setup and hold       +457.8, +12.5 ps        +712.5, +8.1 ps
==========================  ======================  ==================

The one failing endpoint::

    Startpoint: s_vals_tvalid (input port clocked by clk)
    Endpoint: u_manager/u_values_staging.u_gate_spill.u_icg_part2
              (rising clock gating-check end-point clocked by clk)
      570.4  clock network delay (propagated)
      400.0  input external delay
       58.3  input730/Y (BUFx4_ASAP7_75t_R), 21.2 fF
       88.8  u_manager/input770/Y (BUFx4_ASAP7_75t_SL), input slew 80.6 ps
      ...
      400.7  capture clock at the gate, 55.5 library setup time
      -4.5   slack (VIOLATED)

The manager alone times this path at +0.3 ps with 450 ps outside its pin.
At the top the port has 400 ps outside, and the 50 ps between the two
budgets does not cover the top's port buffer and its 21 fF of channel wire,
whose slew also slows the manager's input buffer. The lanes' segment step,
the whole of route-10's flat miss, passes here (the lanes' worst paths at
+4.9 ps, as in the lane's own sign-off). The plan's own clock checks fail as before:
the window 510.8 to 556.9 ps nominal (plan 510 to 550), the partitions'
trees 274.2 to 320.5 ps after their pins (spreads of 31.4 to 36.6 ps, plan
280 to 310) and the top's pins 226.6 to 246.0 ps (plan 230 to 240). The
top's trim left lane 0 at 228.7 ps with its chain at its slowest and the
manager at 242.6 ps, outside its 1.5 ps.

The second stepping's changed paths
-----------------------------------

By ``sta`` in OpenROAD on each final database with its own SPEF and the
functional constraints, one corner a session (the probe of respin-4, the
same 14 cells of the done term and the decided match bit's driver):

==========  ==========  =========  =========
Path        Check       Base       Respin
==========  ==========  =========  =========
done term   SS setup    +45.1 ps   +209.1 ps
done term   FF hold     +104.6 ps  +130.5 ps
match bit   SS setup    +137.0 ps  +93.1 ps
match bit   FF hold     +117.6 ps  +128.1 ps
==========  ==========  =========  =========

The SLVT spare XOR costs the match bit 43.9 ps, where route-7's RVT one cost
72.1 ps, and the 90 ps kept at its registers leaves +93.1 ps (route-7:
-23.8 ps).

A first way at the flat miss
----------------------------

A trial on a copy of this build folder gave the manager the same setup
swaps with 15 ps to keep at every path end (``flow/pme_manager.eco.tcl``,
not committed). Its swap rounds took 10 cells and the manager's flow
timing from +1.2 to +15.6 ps, but the manager's ECO goes on to its own
repair and incremental route, and that stopped::

    ECO setup swaps: 10 cells, setup 15.6 ps, hold 2.9 ps at ff and 22.8 ps at ss, 21 slew violations
    [ERROR EST-0104] inconsistent parasitics state

The swaps leave the extracted parasitics read in, and the incremental
global route then finds them mixed with the placement estimates, the same
stop that the hold-only repair avoids by reading the parasitics again after
``estimate_parasitics -placement``. The manager and the top were not built
further, so the trial says nothing yet about the flat path.

Not checked
-----------

The top's slew pins after the ECO's route are not repaired by any stage;
the next step is a second round of the drive step after that route, or the
APB request registers kept near the south band. The flat miss at the
manager's clock gate has had no way tried at it.
