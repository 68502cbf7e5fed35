Top 3: the south ports' buffers, the top's clock window and the repairs on the global routes
============================================================================================

Trials of the top alone, from its floorplan or its tree stage to GDS at 6
threads a stage, on copies of route-9's build folder: its routed lane and
manager (route-8's, byte for byte) and the top's synthesis. Each trial's
final database was run through ``signoff run --only`` with the checks named,
and flat timing (``scripts/flat_timing.tcl``) at func SS. Figures from the
flow's own logs are marked as such.

The APB nets' slew
------------------

*Cause.* In trial B of top-2 and in route-9 the three slew pins sat on APB
nets whose registers stand in lane 3's channel, 90 um north of their pins.
The port buffers from ``buffer_ports`` are placed by the global placer,
which pulled them 30 to 135 um along the 8 um APB band towards the
registers (``input39`` of ``apb_pwdata[4]`` stood 132 um from its pin), so
about 80 port nets ran along the band. The first global route is clean
there; the detours come from the incremental routes after the repairs. Run
from trial B's tree-stage database with the flow's own sequence, the
global routes after the second repair send ``presetn``'s and
``apb_prdata[31]``'s nets along the band on M2 to a free column at x = 226
um and back, and nothing repairs them after that route:

======================================  ==================  ====================
Global routes of trial B's tree stage   port buffers as     APB port buffers
(the flow's repairs, 3 threads)         placed              moved to their pins
======================================  ==================  ====================
APB nets over 1.3x their half           2 (``net47`` 290    1 (``apb_prdata[1]``
perimeter, after the last route         um for 91)          190 um for 104)
pins over the slew limit, estimated     4 (RESETN 529.4     0
on the global routes                    ps)
======================================  ==================  ====================

*Fix* (``flow/pme_top.floorplan.tcl``, ``buffer_south_ports``). The APB
ports, ``presetn`` and the partitions' scan ports get their port buffers
at the floorplan, in the APB band's lowest row beside their pins (within
1.34 um), on sites clear of the columns where the taps stage will put its
taps, with 1.5 um left for a larger drive, and firm from then on. Their
port nets are kept, so that ``buffer_ports`` and the placer's repair leave
them. Two ways failed before it:

- an own fence of 1.6 um for each buffer: the global placer diverged
  (``GPL-0304``, step length nan), since each region holds one cell;
- the buffers kept as well as their nets: the placer's repair stopped on
  ``RSZ-3006`` (failed to insert a buffer before the loads of
  ``apb_pready``), as in top-2.

In trials E1 and E2 no APB pin is over the slew limit (trial B: 3, route-9:
3).

The clock window
----------------

*Cause* (route-8's flat timing at SS). The latest clock pin is a lane's
at 554.9 ps nominal (582.7 ps late-derated) and the earliest a leaf of
the top's south pipe registers at 494.1 ps (469.4 ps early-derated), so
the skew reads 113.3 ps against 100. That leaf is 46 ps ahead of its
group's latest register: the group chain trims the group's middle to the
window's, and the tree builder's leaves spread that far. The manager's
earliest registers follow at 505.9 ps, since its tree reaches them 273 ps
after its pin, against 285 ps in a lane.

*Fix* (``flow/pme_top.tcl``, ``flow/pme_top.clock.tcl``):

- the top's registers land in 524 to 553 ps as the flow measures them (the
  late arrival over the late derate, which read 12 to 14 ps above the early
  arrival over the early derate at those registers), in place of 510 to 550;
- the ends of a group's tree (register clock pins and clock gates) that land
  more than the window's width less 4 ps before the group's latest register
  get a delay chain of their own, grown in LVT BUFx4 until inside and then
  trimmed; the routed trim trims these chains too;
- each partition pin gets its own target: the manager's later than the
  lanes'.

The first version of the padding put its cells ahead of a leaf's driver and
grew them to a target half a cell above the floor; it padded one leaf with
no cell at all and another whose driver also fed later leaves. The version
in the flow pads the early ends themselves, grouped by their net, and
stops at the floor.

Trials E1 and E2
----------------

Trial E1 had the APB ports' buffers and the clock changes (lane pins at 232
ps, the manager's at 239). Sign-off ``--only slack,electrical,clocks``::

    figures: period_ns=1.111 setup_slack_ns=0.024094 hold_slack_ns=0.008054
    fail slew/func/SS: 26 pins over; worst output828/A 0.3989 ns (at most 0.32),
      request_wdata[9]$_DFF_P_/D 0.3655 ns
    PASS  clocks       16 of 16 items passed

The 26 pins are a scan output's port buffer (``output828``, placed 90 um
from its pin), one pclk crossing and 24 scan enable pins on one net at up to
332 ps. Flat timing: skew 97.1 ps with the derates (pass), the pins at 507.9
to 552.0 ps nominal, hold +32.5 ps. E1's netlist had the fault of route-9
in a new place: each APB output port had been moved onto its buffer's new
net, and 54 ``assign`` statements joined the ports to the nets of their
drivers; E1's flat timing failed its annotation check on 108 such nets.

Trial E2 adds the scan ports to the south ports' buffers and keeps each
port on the net of its own name, for the scan chains' buffers too (route-9).
Its netlist has no ``assign``, and ``structure`` and ``equiv`` pass::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    fail setup/func/SS: -0.15005 ns (at least 0), scan_in[2] to u_lane0/scan_in[2]
    fail slew/func/SS: 60 pins over; worst _7719_/C 0.5914 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed

Flat timing: skew 99.9 ps (pass by 0.1 ps), pins at 511.6 to 558.0 ps. The
routed trim left the lanes' pins at 229.2 to 235.2 ps against a target of
232, and lane 1's latest register set the maximum.

The slew pins and the scan input both sit on nets that the last incremental
global route took a long way round: ``place1736`` (BUFx3) drives 28 loads
at 591 ps, and two of scan_in[2]'s kept channel stretches run 257 and 238
ps. The flow's second repair on the global routes is followed by an
incremental route and nothing else, so whatever that route lengthens stays.

Raising the repairs' slew margin from 20% to 30% (or 25%) was tried first:
the incremental route then stopped on ``GRT-0232`` (routing congestion too
high) after the first (second) repair, so the router's incremental mode
cannot take that many changed nets here; not kept.

On trial E2's global routes, more rounds of repair and incremental route
were then tried by hand (one fresh 3D route first, which itself left 29
pins over the limit on the estimate):

=========================  =====================================
Round                      pins over the limit on the estimate
=========================  =====================================
the flow's routes          54 (611 ps)
fresh route                29 (1,117 ps)
repair and route, 1        1 (347 ps)
repair and route, 2        0
rounds 3 to 6              0; the repair changes no cell
=========================  =====================================

Trial F: repair rounds on the last global routes
------------------------------------------------

*Change* (``flow/global_route.tcl``, ``flow/pme_top.route.tcl``). After the
flow's second repair and its incremental route, a level may run further
rounds of repair and incremental route until a round changes no cell. The
top takes up to 4; the partitions take none, so their stages run as
before. Trial F is E2 with this change, from the tree stage's database.
Its log::

    [INFO RSZ-0034] Found 94 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 94 nets.
    [INFO RSZ-0034] Found 91 slew violations.
    Repair round 2 on the global routes changed no cell

(The repair counts every pin over the limit less its 20% margin.) The
repair stage on the extracted top then found 19 slew pins in the flow's
reading (E2: 75) and left 7 after its threshold swaps (E2: 60). Sign-off::

    figures: setup_slack_ns=-0.14901 hold_slack_ns=0.008145
    fail slew/func/SS: 7 pins over; worst _7534_/B 0.3595 ns (at most 0.32)
    fail setup/func/SS: -0.14901 ns (at least 0), scan_in[2] to u_lane0/scan_in[2]

The seven are the loads of two logic nets, each driven by an x1 four-input
gate already at SLVT (``_7525_`` AND4x1, ``_7533_`` OR4x1), and one APB
request register's input, 5 to 40 ps over at SS and none at TT or FF. The scan input is unchanged: the stretches
of its channel chain are kept nets, which no repair may buffer.

Trial G: the partitions' pins
-----------------------------

*Change.* The lanes' pins at 231 ps, trimmed to within 1.5 ps, and the
manager's at 240 ps, in place of 232 and 239 ps within 3 ps. The trim left
the lanes at 227.4 to 232.2 ps (a swap moves a chain by 3.7 or 7.6 ps, so
lane 1 stayed 3.6 ps short) and the manager at 239.3 ps. Flat timing at
SS::

    PASS skew.clk.ss                    94.8 ps with the derates, limit 100
    PASS insertion.clk.ss               latest 580.8 ps with the derates, cap 595
    FAIL window.clk.ss                  511.5 to 553.2 ps nominal, plan 510 to 550
    PASS hold.func_ss                   WNS 22.8 ps, TNS 0.0 ps, 0 violating endpoints

Sign-off of G reads as F's (setup -148.5 ps at scan_in[2], hold +8.1 ps,
the same 7 slew pins, clocks, structure, equiv and routing pass).

Found on the way: ``pclk``'s registers spread wider in G than before, 175.9
to 261.0 ps nominal and 106.9 ps with the derates (route-8: 59.1 ps), since
the 20 request registers of the APB side now stand away from the others.
The flat script reports ``pclk``'s window without a limit, and sign-off's
``clocks`` check passes; the plan holds ``pclk`` to the same 100 ps. Trial I
(below) is back at 61.9 ps, but the flat script's missing limit for
``pclk`` is a weakness of that check.

Trial H: the scan chains' nets freed after placement (not kept)
--------------------------------------------------------------

The channel buffers' nets are kept only because the timing-driven global
placer takes out every buffer that it may touch. Trial H (G with
``free_scan_feed_nets`` at the end of the tree's landing, 96 nets freed) let
the repairs on the global routes buffer them. They did, with three BUFx16f
on scan_in[2]'s chain, but the path still read -159.4 ps at the clock trim
stage in the flow's reading at SS (G: -148.5 ps at sign-off), since the
chain's stretches themselves run round. The repair stage found 8 slew pins
after its swaps (G: 7). Not kept.

The scan input's path in route-9 (trial B's flow, no port buffer at the
pin) read +112 ps the same way, its four chain stages at 75 to 113 ps each;
in E2 to H two of them run 238 to 257 ps, round the lanes' pin columns that
record top-2 found the router leaving without a cause. Which of the south
ports' buffers or the router's choice made the difference was not
separated.

Trial I: the scan inputs without a buffer at the pin
---------------------------------------------------

Trial I is the flow of 2b460ad with the scan inputs taken out of the south
ports' buffers again (102 buffers: the APB ports, ``presetn`` and the 20
partition scan outputs), from the floorplan. Its chains route without the
long stretches, and sign-off ``--only
slack,electrical,clocks,structure,equiv,routing``::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.026248 hold_slack_ns=0.008635
    fail slew/func/SS: 1 pins over; worst request_wdata[23]$_DFF_P_/D 0.329 ns (at most 0.32)

One slew pin is left, 9 ps over at SS only: the input of an APB request
register, which the repair stage's threshold swaps did not bring under. Flat timing at SS::

    FAIL setup.func_ss                  WNS -76.7 ps, TNS -98424.5 ps, 3677 violating endpoints
    PASS hold.func_ss                   WNS 18.5 ps, TNS 0.0 ps, 0 violating endpoints
    PASS insertion.clk.ss               latest 579.8 ps with the derates, cap 595
    PASS skew.clk.ss                    95.4 ps with the derates, limit 100
    FAIL window.clk.ss                  509.9 to 552.2 ps nominal, plan 510 to 550
    INFO window.pclk.ss.derated            87 pins,  154.1 to  216.0 ps, mean  177.6, skew  61.9

So the setup miss of E2 to H came with the scan inputs' buffers at the
pins, or with the routes that they led to; the two were not separated
further. ``pclk``'s spread is back to route-8's.

What the flow now has
---------------------

The flow from aae3fc9 is trial I's, bar comments: the south ports' buffers
without the scan inputs, the clock window and pin targets (G) and the
repair rounds (F). Against route-9 at sign-off ``--only``:

==============================  ==============  ==================
Figure                          route-9         trial I
==============================  ==============  ==================
structure, equiv                fail (20 loops) pass
setup, func SS                  +4.5 ps         +26.2 ps
hold, FF                        +8.9 ps         +8.6 ps
pins over the slew limit, SS    3 (596.1 ps)    1 (329.0 ps)
flat skew at SS, derates        122.9 ps        95.4 ps
flat hold at SS                 +28.9 ps        +18.5 ps
``pclk`` skew, flat, derates    59.1 ps         61.9 ps
==============================  ==============  ==================

Not checked on the trials: the full sign-off (bench, gate-level runs,
power, drop, DRC, LVS, antennas), flat timing at FF and in shift mode, the
scan shift simulation and the second stepping. The revised clock targets
were not put through a review of their own: the tree's structure (spine,
padding chains, groups on the partitions' pin nets) is the reviewed one,
with new numbers and a padding step. The partitions' stages rerun from
global routing in the next release build, since ``global_route.tcl``
changed; with no extra rounds they take the same commands as before.
