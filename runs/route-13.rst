Routing 13: the build at ec724ee, and a trial of the top's fixes
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at ec724ee,
the first build with the four RTL mends of record function-2, 6 threads a
stage, from synthesis at every level. Both partitions signed off. The top
failed sign-off on two items of its own layout, so the respin top failed
them too, and ``make release`` was not run.

=====================  ===============================  ===========================
Run                    Sign-off                         Figures
=====================  ===============================  ===========================
``pme_lane``           **PASS**, 27 passed              setup +8.2 ps, hold +1.2 ps
``pme_manager``        **PASS**, 27 passed              setup +16.7 ps, hold +8.0 ps
``pme_top``            FAIL: electrical, lvs; open: ir  setup +57.4 ps, hold +8.9 ps
``pme_lane_respin``    OPEN: frozen (listed)            setup +7.9 ps, hold +0.8 ps
``pme_top_respin``     FAIL: electrical, lvs; open:     as the base top
                       frozen, ir (listed)
=====================  ===============================  ===========================

The lane synthesized to 29,037 cells (45.7% of its free core at the
floorplan) and the manager to 20,350 (53.2%). The XOR through M1 passed for
the lane and the top and failed on the bad input (101 differences), and the
scan shift passed all 23 chains.

The top's two faults
--------------------

Slew at the scan enable of the north pipe registers::

    fail slew/func/SS: 33 pins over; worst north_line_data[292]$_DFF_P_/SE 0.3607 ns (at most 0.32)
    fail slew/func/FF: 39 pins over; worst north_line_data[292]$_DFF_P_/SE 0.3906 ns (at most 0.32)

Every pin over hangs on one repair buffer from the placement stage, which
drives 80 scan enables strung along a channel row over 37 um. The routed
net reads 5.5 kOhm, and upsizing its driver to BUFx24 in the ECO left the
slew where it was, so the wire sets it. The placement estimate saw no
violation. Commit e8dcc3c bounds the fanout to 20 for the top's repair
alone (``repair_max_fanout``), which keeps each such wire short.

One n-well without a tap::

    fail wells: 1 n-wells reach no tap (fill every row): 58.833,182.7225 um

The row under the manager has rail stretches more than 40 um from a via,
which the power grid stage blocks, less the taps already placed. Between
two such blockages it left 8.6 um open with no tap. A repair buffer was
placed there and fill then stopped at the blockages, so the well of that
stretch reached nothing. The same stage now also blocks any open stretch
of such a row that abuts no tap.

Trial of the fixes
------------------

The top alone was built again at e8dcc3c in the same clone, on the same
partition views, and ``signoff run --only electrical,lvs`` ran on it::

    Power grid: 16 row stretches blocked, their rails more than 40.0 um from a via
    Power grid: 1 open row stretches without a tap blocked
    ECO before: 7 slew and 0 capacitance violations
    FAIL  electrical   7 of 13 items passed, 80 s
            fail slew/func/SS: 1 pins over; worst south_line_data[309]$_DFF_P_/D 0.4268 ns (at most 0.32)
    PASS  lvs          7 of 7 items passed, 556 s

The scan enable pins are gone and the wells pass. The one pin left is on
the net of a buffer that the ECO put beside a manager output on the north
edge to take its far register in the south channel. The ECO's incremental
route took that net around the manager on M2 and M3 (135 and 104 um,
7.9 kOhm) rather than over it on M7, and with the extracted wire a BUFx24
in its place still reads 375 ps. No fix was tried. The router's detours
near the partitions stay a listed weakness of the flow.

Flat timing
-----------

==========================  ======================  ======================
Figure, SS                  ec724ee                 trial at e8dcc3c
==========================  ======================  ======================
``clk`` skew, derated       111.7 ps (FAIL)         102.6 ps (FAIL)
``clk`` latest, derated     590.7 ps (cap 595)      588.3 ps
window, nominal             504.2 to 562.6 ps       511.3 to 560.3 ps
manager registers           520.0 to 562.6 ps       517.8 to 560.3 ps
partition pins              220.7 to 242.3 ps       224.9 to 240.2 ps
slew pins at the            54 (worst 645.7 ps)     26 (worst 501.9 ps)
partition pins
setup, func                 +8.2 ps                 +8.2 ps
hold, func                  +17.3 ps                +15.9 ps
==========================  ======================  ======================

At ec724ee lane 0's pin came out 10 ps early and the manager's registers
late. The manager's tree now reaches its registers 283 to 320 ps after its
pin, about as a lane's does, where route-8 read 273 to 310 ps, but the top
still aimed the manager's pin at 240 ps. So the manager's latest register
sets the window's end in both builds. Commit b4131d5 aims it at 231 ps,
as the lanes' pins. Moved by the 6.5 ps between its trial pin and that
target, the manager's latest register would read about 554 ps and the
skew about 96 ps, a figure worked out from the trial and not measured. The
trial's flat run covered func at SS only.

Not run: the other sign-off checks of the trial top, its respin and the
hand-off views.
