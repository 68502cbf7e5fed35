Routing 14: release 1.2, the first layout of the four RTL mends
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at e8dcc3c, 6
threads a stage, from synthesis at every level. Before the top's flow
began, ``git pull`` brought the clone to b4131d5, whose only change to a
flow input is the top's clock pin targets, so every stage of the top ran at
b4131d5 and the partitions' stages are those of b4131d5 by content. The
release bars (the runs of ``make release``) were started by hand on the
finished databases, the partitions' while the top was still signing off.
The RTL is the RTL of record function-2, laid out for the first time.

=====================  =================================  ==========================
Run                    Sign-off                           Release bar
=====================  =================================  ==========================
``pme_lane``           **PASS**, 27 passed                **PASS**, 28 passed
``pme_manager``        **PASS**, 27 passed                **PASS**, 28 passed
``pme_top``            OPEN, 27 passed; open: ir          not finished when this
                       (the check's point load)           was recorded
``pme_lane_respin``    FAIL, 26 passed; failed: slack;    not finished when this
                       open: frozen (listed)              was recorded
``pme_top_respin``     FAIL, 25 passed; failed: levels    not finished when this
                       (the respin lane); open: frozen,   was recorded
                       ir, goals (listed)
=====================  =================================  ==========================

==========================  ==========  ==========  ==========  ============
Figure                      Lane        Manager     Top         Respin lane
==========================  ==========  ==========  ==========  ============
setup, func, SS             +5.0 ps     +16.7 ps    +81.8 ps    -7.8 ps
hold, worst corner (FF)     +0.1 ps     +8.0 ps     +8.2 ps     +0.1 ps
synthesized cells           29,037      20,350      6,430       28,632
cell area, um2              5,543       3,751       1,387       5,543
power, workload, SS         34.8 mW     47.6 mW     189.7 mW    34.8 mW
drop VDD / VSS              0.65/0.83%  0.77/0.82%  1.61/1.48%  --
==========================  ==========  ==========  ==========  ============

The top's drop is the project's own figure with each partition's current at
its feed crossings (``scripts/top_drop.tcl``); the sign-off check read
9.36% and 9.07% with its point loads, as listed.

The top
-------

Both faults of route-13 are gone. The fanout bound split the scan enables of
the pipe rows, and the well check passes::

    Power grid: 1 open row stretches without a tap blocked
    ECO before: 6 slew and 0 capacitance violations
    ECO threshold swaps: 8, setup -111.5 ps, hold 0.3 ps, 0 slew violations
    ECO: 0 partition pins buffered
    ECO after: 0 slew and 0 capacitance violations
    PASS  electrical   13 of 13 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 926 s

The worst slew at the top is 309.9 ps at SS (limit 320).

The respin lane's setup miss
----------------------------

::

    fail setup/func/SS: -0.007821 ns (at least 0), u_sequencer.u_fetch.info_head[1]$_SDFFE_PN0P_/QN
        to u_window.advanced[234]$_DFFE_PP_/D; 2 of 14441 endpoints miss, by 0.009778 ns in all

The base lane has this endpoint at +6.8 ps. The NOT LIKE change hangs a
spare inverter and a spare AOI22 on the output net of ``info_head[1]``, the
start of this path, and the path runs on through the fetcher's row
selection, the step's outcome and the window's load. Route-12 and route-13
passed at +4.8 and +7.9 ps with the same change, on bases at +4.9 and
+8.2 ps. No fix was tried. A metal change may not resize a cell, so the
next is to take the flop's value from the branch of its net with the most
slack.

Flat timing
-----------

==========================  ======================  ======================
Figure                      SS                      FF
==========================  ======================  ======================
setup, func                 +5.0 ps                 +287.7 ps
hold, func                  +17.3 ps                +0.1 ps
setup, shift                +478.6 ps               +733.1 ps
hold, shift                 +17.3 ps                +6.5 ps
``clk`` skew, derated       99.3 ps (pass)          81.9 ps (pass)
``clk`` latest, derated     579.9 ps (cap 595)      364.4 ps
``pclk`` skew, derated      99.0 ps (pass)          80.9 ps (pass)
slew pins over 320 ps       19, worst 657.6 ps      7, worst 588.2 ps
==========================  ======================  ======================

The manager's pin now lands at 227.8 to 232.8 ps, and its registers at
510.2 to 552.3 ps nominal, inside the lanes' span. Lane 0's pin lands at
221.7 to 225.9 ps, about 7 ps before its target, because the trim runs out
of range there, and lane 0's loader registers at 505.8 ps set the window's
start. The plan's own window, tree and pin checks fail as listed.

Own checks
----------

XOR through M1 PASS for the lane (19 layers) and the top (20), FAIL on the
bad input (101 differences on 14 layers). The scan shift passes all 23
chains of the top and every chain of the partitions. The floorplan checks
pass on every final database (SLVT: lane 12.7%, manager 2.5%, top 3.3%, the
whole block 10.8%). The top's drop with distributed partition loads reads
10.12 mV on VDD (1.61%) and 9.30 mV on VSS (1.48%), and the shares add to
2.44%. The result latency and the four-state check pass, and the hand-off
views of both revisions were built.

Two own checks failed. The views' clock latency passed at TT and FF, but
its SS run stopped after the lane's insertion line::

    Error: view_latency.tcl, 541 dist_desc_data[22] already has an input delay with a
    reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier
    set_input_delay

Only the SS run measures the lanes a second time, at the slew that the top
gives their clock pins, after the script has put a zero input delay on a
sample of inputs that included this port. That second timing update is
the likely place of the stop, but this was read from the script and not
confirmed, and the cause was not found in this session. The
mutant proofs at b4131d5 missed two cases (``freed_keeps_in_use`` stopped
with an error in its lemma, and ``bank_restored_bit3`` survived where a
kill was expected); the later commits up to bf7dfb0 mend both, and their
proof run misses none (mutant-proofs-1).

Not run in this build: ``make settle-misses`` and the mutant tests of
ee6440e to bf7dfb0, which came later (records settle-chain-1 and
mutant-proofs-1 in the table of runs).
