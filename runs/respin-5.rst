Respin 5: the NOT LIKE taps moved off the window's load path
==============================================================

In route-14 the respin lane missed setup by 7.8 ps at SS, from
``u_sequencer.u_fetch.info_head[1]`` to ``u_window.advanced[234]``, an
endpoint at +6.8 ps in the base lane. This record gives the cause, the
change to ``flow/respin.tcl`` and its trial on route-14's databases.

Cause
-----

NOT LIKE needs ``info[head].null`` of the next row, which it selects with
three AOI22 gates from the two bits of ``info_head`` and both of their
polarities. The flops give QN only, so the script took the inverted value
from the flop's own output net and hung a spare inverter on the same net for
the true value. On route-14's lane those nets carry the fetcher's row
select into the window's load, the lane's worst paths after the segment
step. Two new pins and about 3 um of wire slowed the QN of
``info_head[1]`` by 10.7 ps and the buffer after it by 3.6 ps, 14.6 ps in
all. The net of ``info_head[0]`` lost 21.5 ps the same way and kept
+2.5 ps. Route-12 and route-13 passed only because their bases had a few
more ps on these paths.

Every one of those flops already drives buffers and an inverter, and some of
their outputs carry the same value with hundreds of ps to spare. On the
base lane, with its own SPEF:

==========================  ========  ==========  ===================================
Net                         Polarity  Slack       Loads
==========================  ========  ==========  ===================================
``_00309_`` (QN)            !head1    +6.8 ps     three buffers, an AND2, an inverter
``net12483``                !head1    +340.3 ps   five gates
``net14335``                !head1    +915.9 ps   the scan input of ``info_in[40]``
``_13932_``                 head1     +27.2 ps    an AND2 and a buffer
``net10822``                head1     +350.9 ps   four gates
``info_second[0]`` (QN)     !head0    +24.0 ps    two buffers and an inverter
``net14189``                !head0    +326.2 ps   one buffer
``net10823``                head0     +358.2 ps   three gates
==========================  ========  ==========  ===================================

Fix
---

``value_of`` now lists every net behind a register through buffers and
inverters, each with its polarity, and times them on the base's SPEF, which
the edit step reads. The branch with the most setup slack takes the new
pins, with fewer loads breaking a tie. A branch of the needed polarity is
used as it is where it keeps 50 ps, and otherwise the best branch of either
polarity is used, with a spare inverter where needed. A spare gate that
joins a net below 50 ps is taken next to that net's driver, so that the
wire it adds there stays short.

Before the edit first changes an existing net, the script notes the slack of
each of its load pins and the offset between that slack and the one on a
placement estimate of the net. After each change it estimates every
touched net, adds the offsets back, and stops if any noted pin falls below
zero (or below its own slack where that was already negative) or a new net
misses. On these nets the estimate differs from the SPEF by up to 9 ps
either way, which the offset removes.

The timing reports at the end of the route step found no path through the
changed cells in every run since respin-2, and there the worst slack read
6.53 ps where a fresh session reads 4.67 ps. Those cells had taken master
copies in that session. Timing now runs in a step of its own (``make -f
flow/respin.mk timing``), which writes each touched net's existing paths to
``build/respin/pme_lane/timing.txt``.

Trial
-----

Route-14's lane, top and manager databases, SPEF and GDS were copied from
its clone (built at b4131d5, whose flow files are those of this branch)
into this worktree's build folder. ``make -f eco/eco.mk synth`` gave the
same lane netlist as route-14's respin and the same top netlist as the base.
``make -f flow/respin.mk xor xor_bad`` ran with the script of 4bd996c at 2
threads. The edit took 13.7 minutes (8.2 in respin-3), the difference being
the timing updates, and the first route finished clean in 34.5 minutes.
``make -f flow/respin.mk timing xor xor_bad`` then ran again from the edit
with the script of a425123, whose edit and route steps differ only in the
timing that moved out. It gave the same database, DEF, netlist, GDS and
change log byte for byte, and a SPEF whose timing in ``timing.txt`` matches
the first build's to 0.1 ps. The sign-off below ran on the first build. The
next commit changes only a comment of the script, but make will build the
respin again after it, since the script is an input of every step.
From ``changes.txt``::

    not_like: u_sequencer.u_fetch.info_head[1]$_SDFFE_PN0P_ true from net net10822 (taken as it is of 6 branches, 350.9 ps, 4 loads)
    not_like: u_sequencer.u_fetch.info_head[1]$_SDFFE_PN0P_ inverted from net net14335 (taken as it is of 6 branches, 915.9 ps, 2 loads)
    not_like: existing paths on net14335: 915.9 ps before, 910.0 ps after (u_sequencer.u_fetch.info_in\[40\]$_DFFE_PP_/SI)
    not_like: existing paths on _25834_: 137.8 ps before, 83.2 ps after (_48862_/A)
    not_like: new net respin_not_like_match: 82.1 ps
    not_like: 8 spare cells
    M1: 213 old pads restored, 0 left off, 222 new, 0 of them outside their pins
    Instances added 0, removed 0, moved 0, resized 0

From ``timing.txt``::

    Existing paths on net10822: 350.9 ps before, 346.3 ps predicted, 346.6 ps routed (_44469_/A)
    Existing paths on net10823: 358.2 ps before, 351.4 ps predicted, 351.3 ps routed (_44468_/B)
    Existing paths on _00277_: 163.0 ps before, 154.5 ps predicted, 157.6 ps routed (place12572/A)
    Existing paths on _25834_: 137.8 ps before, 83.2 ps predicted, 82.2 ps routed (_48862_/A)

Early exit takes 2 spare cells as before and NOT LIKE 8 (10 before), since
no inverter is needed for ``info_head``. On every touched net the routed
figure lies within 3.6 ps of the edit step's prediction. The largest loss
on an existing path is the decided match bit's, 55 ps through the XOR, as
planned.

Sign-off of the respin lane (``signoff run signoff/pme_lane_respin.toml -j
3``): SIGNOFF FAIL, 28 passed; failed slack, open frozen. Slack fails only
because nothing fails any more under its pending row::

    fail pending/setup/func/SS: nothing fails under the pending row pme_lane_respin:slack:setup/func/SS: remove the row

==============================  ===========  ===============  ===========
Figure (sign-off)               Base lane    Route-14 respin  Respin-5
==============================  ===========  ===============  ===========
setup, func, SS                 +5.0 ps      -7.8 ps          +4.7 ps
``u_window.advanced[234]``, SS  +6.8 ps      -7.8 ps          +6.5 ps
``res_match``, SS               +116.9 ps    +84.8 ps         +82.2 ps
setup, func, FF                 +386.8 ps    +386.6 ps        +386.6 ps
hold, func, SS                  +11.4 ps     +11.4 ps         +11.4 ps
hold, func, FF                  +0.1 ps      +0.1 ps          +0.1 ps
spare cells (early exit, NOT)   --           2, 10            2, 8
==============================  ===========  ===============  ===========

The worst respin path, from ``u_compare.copy[0][46]`` to
``u_compare.window[93]``, is the base lane's worst too and touches no changed
net. It reads 0.4 ps lower than in the base, as it did in route-14's
respin. Equivalence with the patched RTL's synthesis passes 6 of 6, and
bench, gate-level runs, coverage, mutants, electrical, routing, DRC and LVS
pass. The frozen check lists 38 M1 changes, each a new VIA12, which is the
fault of the check that the pending list carries. The XOR through M1
passes for the lane (19 layers) and the top (20 layers), and fails on the
bad input with 101 differences on 14 layers, as it must.

What was not run
----------------

The sign-off of the respin top, ``make signoff`` as a whole, the respin's
hand-off views and the project's own checks (scan shift, flat timing) were
not run. The rule of 50 ps and the placement of a spare next to a tight
driver did not come into play on this base, since every tapped branch kept
at least 163 ps. ``info_head[1]`` now reaches NOT LIKE through the
scan-chain buffer in front of ``info_in[40]``, which delays the new path by
36 ps but leaves it at +425 ps on the route. The check requires zero slack
and has no margin, and it was tried on route-14's lane only.
