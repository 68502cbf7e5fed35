Routing 10: the release build of the flow from 755cba5
======================================================

``make signoff SIGNOFF_FLAGS=--record`` at 755cba5 in route-9's clone,
brought forward by ``git pull``, 6 threads a stage. Since
``flow/global_route.tcl`` had changed, make ran the partitions' global
routing stages again; both databases came out equal byte for byte to the
earlier ones (the new repair rounds are off at the partitions), so every
later partition stage was taken as built by its content hash. The top was
built from its floorplan, and its repair stage read the same figures as
trial I of top-3 (``ECO after, ss: setup -98.8 ps, hold 17.2 ps``; ``ff:
hold 8.6 ps``; 1 slew pin), so the top repeated trial I on this machine.

The run then finished (``make signoff`` exits 1 while a level is not
signed off). The top's and the second stepping's release bars were not run.

=====================  ==========================================================
Level                  Sign-off
=====================  ==========================================================
``pme_lane``           OPEN, 26 passed (slack -76.7 ps); release bar FAIL, 27 passed
``pme_manager``        PASS, 27 passed; release bar PASS, 28 passed
``pme_top``            OPEN, 25 passed; open: ir (the check's point load),
                       electrical (1 pin), levels (the lane's OPEN)
``pme_lane_respin``    OPEN, 26 passed (frozen, slack), as in route-8
``pme_top_respin``     OPEN, 24 passed; open: frozen, ir, electrical, levels,
                       goals (each listed)
=====================  ==========================================================

The project's own checks: XOR through M1 PASS for the lane (19 layers) and
the top (20), FAIL on the bad input (101 differences); the scan shift
passes through all 33,688 scan flops on 23 chains; the mutant proofs miss
no case; the top's drop with distributed loads reads 1.58% (shares add to
2.41%, bound 3%); the views' clock latency, the result latency and the
four-state check pass; the hand-off views of both revisions were built.
Flat timing:

==========================  ==================  ==================
Figure                      SS                  FF
==========================  ==================  ==================
setup, func                 -76.7 ps (lanes)    +267.9 ps
hold, func                  +18.5 ps            +3.5 ps
skew with the derates       95.4 ps (pass)      82.3 ps (pass)
latest pin with the derates 579.8 ps (cap 595)  364.0 ps
shift mode, setup and hold  +478.2, +46.6 ps    +731.9, +8.1 ps
==========================  ==================  ==================

Flat timing still fails the lanes' step and the plan's own checks: the
window (509.9 to 552.2 ps nominal against 510 to 550), the partitions' trees
(285 to 322 ps after their pins against 280 to 310) and the top's pins
(lanes at 223.4 to 230.5 ps, manager at 236.4 to 242.0 ps, early to late,
against 230 to 240), all listed under ``flat_timing``.

The top's sign-off::

    figures: ... cell_area_um2=1387.3 wire_length_um=2.7152e+05 power_mw=186.48
      setup_slack_ns=0.026248 hold_slack_ns=0.008635
    fail slew/func/SS: 1 pins over; worst request_wdata[23]$_DFF_P_/D 0.329 ns (at most 0.32)
    fail drop/VDD: 9.2025 % (at most 2), 58 mV at u_lane0 (114.696, 415.077)
    fail drop/VSS: 8.9229 % (at most 2), 56.2 mV at u_lane2 (114.696, 139.347)
    fail pme_lane: build/signoff/pme_lane/report.json says OPEN

Every other check of the top passes, among them slack, clocks, structure,
equivalence, the bench and the gate-level runs, power, LVS and DRC. Against
route-9 the netlist checks pass again (the fix of 03d2dee), the setup
margin grows from +4.5 to +26.2 ps and the slew pins fall from three
(596.1 ps) to one (329.0 ps). The remaining slew pin is the input of an APB
request register: the port buffer beside ``apb_pwdata[23]``'s pin drives
a placement buffer (``place1737``, BUFx3 SLVT) that drives 48.5 fF of wire
to the register, and the repairs' estimate stayed under their margin.
