Respin 3: the second stepping in make signoff, tried on route-5's build
=======================================================================

``make signoff`` now builds and signs off the second stepping after the base.
Once the base top is routed, the respin's metal-only flow runs on the
routed lane while the base top is signed off (``make -f flow/respin.mk
top_gds``). The lane and top XOR through M1 and the XOR's bad input
follow, then ``signoff run`` of both respin configurations and the
respin's hand-off views (``make handoff HANDOFF_BUILD=build/respin``). The
respin's logs go to ``build/release`` beside the base's, and its two
verdict lines and three XOR lines are printed and counted in the target's
status.

The respin part was tried in a scratch clone of a0572ad with route-5's
lane, manager and top databases, views and GDS copied into ``build/``, and
route-5's manager sign-off report in ``build/signoff``. Route-5 built
f4d8efd, whose RTL is the same. The base build itself was not run again,
and ``make signoff`` as a whole was not run. Its respin steps were run one
at a time with the same make targets. Every OpenROAD step ran at the
respin's pinned 2 threads, and both sign-off runs at ``-j 4``.

What the flow adds
------------------

================  ==========================================================
Step              What it does
================  ==========================================================
synth             the lane and the top synthesized from the patched copy,
                  each in a folder of its own with ``rtl`` linked to it
views             Liberty of the respin lane at SS, FF and TT, one corner
                  a session with ``timing_view`` set as in the base's
                  abstract stage, and its LEF (``flow/respin_views.tcl``)
top               the top's synthesis and the lane's LEF compared byte for
                  byte with the base's, then the base top's database,
                  DEF, netlist and SPEF copied to ``build/respin/pme_top``
top_gds           the top streamed from that DEF around the respin lane
================  ==========================================================

The top's own logic does not change in the respin, so its database is the
base's. The comparison in ``top`` is what allows that. On route-5 the top's
synthesis from the patched sources equals ``build/pme_top/synth.v`` and
the respin lane's LEF equals the base lane's. Each comparison failed once
as it must, on a copy of the base LEF with one pin rectangle moved by
24 nm and on a copy of the top netlist with one buffer resized.

The respin top's configuration now names the respin lane's own run
(``report``), since the lookup by macro name finds the base lane's run,
which is on another GDS. The hand-off takes the manager's views from
``build/pme_manager`` for the respin, and its manifest says so.

The route step
--------------

The first route stopped on DRT-1231 after 455 s, at the scan enable of
``u_compare.copy[0][1]``, a flop that nothing touched. The loop in
``flow/respin.mk`` added the pin, and the edit and route ran again to the
end. This was the loop's first run on the router:

.. code-block:: text

   Nets rewired: 41
   Pins shortened for routing: 296 cells on 55 master copies
   Access points on shortened pins: 795, moved onto the centre line 12, off the pin 0
   [INFO DRT-0199]   Number of violations = 155.    (then 11, 14, 0)
   M1: 229 old pads restored, 0 left off, 240 new, 1 of them outside their pins
   M1: new pad 143892 34054 143910 34076 outside its pin (_36298_/Y)
   Instances added 0, removed 0, moved 0, resized 0

Early exit took 2 spare cells and NOT LIKE 10, as on route-4's lane.
While the router repaired its own violations it also ripped up nets that
nothing touched, and one of them (``_16258_``) came back with a via at the
end of the output pin of the AND2 ``_36298_``. The via's pad stands past
the pin's end, and it is the only M1 difference in the XOR.

The route step now writes such pins to ``outside_pins.txt``, and the loop
in ``flow/respin.mk`` treats them like a DRT-1231 pin: the pin's net joins
the rerouted nets, whose cells take shortened pins. With ``_36298_/Y``
added, the second route ended the same way at another ripped-up net
(``u_window.even0[211]``, output QN, at (144, 34.8) um):

.. code-block:: text

   M1: 230 old pads restored, 0 left off, 241 new, 1 of them outside their pins
   M1: new pad 143964 34774 143982 34796 outside its pin (u_window.even0\[211\]$_DFF_P_/QN)

The loop added that pin as well. Its next edit was stopped to free the
machine for the top's sign-off and was then run again by hand, and the
third route ran once without the loop (``make -f flow/respin.mk
route_once``, 38.5 minutes, 14.1 GB). It put every new pad inside its pin,
and the XOR through M1 passes for the lane and for the top:

.. code-block:: text

   Nets rewired: 43
   Pins shortened for routing: 300 cells on 57 master copies
   Access points on shortened pins: 812, moved onto the centre line 16, off the pin 0
   [INFO DRT-0199]   Number of violations = 170.    (then 17, 13, 0)
   M1: 229 old pads restored, 0 left off, 240 new, 0 of them outside their pins
   Instances added 0, removed 0, moved 0, resized 0

Three nets that nothing touched are now routed again on shortened pins: the
scan enable net of the DRT-1231 stop and the two nets that came back with
pads outside their pins. Each route rips up other nets near the change, so
the loop may need all four of its routes on another base.

XOR through M1
--------------

==========  ===========================  ===========  ========================
GDS         First route                  Third route  Respin 2, route-4's lane
==========  ===========================  ===========  ========================
lane        FAIL, 1 M1 shape             PASS, 19     PASS, 19 layers
            (0.0002 um²)                 layers
top         FAIL, 4 M1 shapes, 1 in      PASS, 20     PASS, 20 layers
            each lane                    layers
bad input   FAIL, 101 shapes on 14       (same base)  FAIL, 161 shapes
            layers, as it must
==========  ===========================  ===========  ========================

Timing of the changed paths
---------------------------

``sta`` on each final netlist with its own SPEF and the functional
constraints, setup at SS and hold at FF, as in respin-2, on the first
route's database. The done term is the worst path through the outputs of
the 14 cells that early exit rewired, and the match bit the worst path
through the decided match net, from its driver ``_47276_`` in the base and
from the new XOR ``spare_22_6`` in the respin.

==========  ==========  =========  =========
Path        Check       Base       Respin
==========  ==========  =========  =========
done term   SS setup    +2.6 ps    +110.3 ps
done term   FF hold     +111.3 ps  +137.4 ps
match bit   SS setup    +31.9 ps   -43.7 ps
match bit   FF hold     +127.2 ps  +144.7 ps
==========  ==========  =========  =========

On route-5's lane the match bit misses. The XOR (XOR2xp5) adds 64.1 ps
and slows the buffer after it by 9.6 ps, 75.6 ps in all, on a path from
the pattern copy ``u_compare.copy[0][0]`` to ``res_match`` that had
31.9 ps. ``u_results.stage_match`` misses by 3.0 ps as well. Route-4's
lane left 3.3 ps on the same path. In the sign-off run these endpoints
fall under the segment step's pending row (1,101 endpoints miss where the
base lane has 1,100), so the verdict does not show them.

Sign-off
--------

Lane (``signoff run signoff/pme_lane_respin.toml -j 4``, on the first
route's database): SIGNOFF FAIL, 25 passed, failed electrical and record,
open frozen and slack.

===========  ======  ==========================================================
Check        Result  Figure
===========  ======  ==========================================================
equiv        pass    6 of 6, against the patched RTL's synthesis (28,930 cells)
rtl          pass    7 of 7, 3 of 21,526 points on random cycles
routing      pass    6 of 6, on the built database
drc, lvs     pass    3 of 3 (37 of 184 windows), 7 of 7
goals        pass    4 of 4, cells added, moved and resized 0
frozen       open    8 of 9; layer/M1 lists 39 nets ("VIA12 new at ...")
slack        open    setup -83.5 ps at SS on 1,101 endpoints (base -83.4 ps
                     on 1,100); hold +5.6 ps
electrical   fail    14 slew pins at SS (327.5 ps) and 10 at FF, as in the
                     base lane; the pending row names ``pme_lane`` only
record       error   no row for pme_lane_respin in ``runs/signoff.csv``
===========  ======  ==========================================================

Placement, grid, size, structure, design, crossings, parasitics, corners,
macros, power (34.16 mW), bench, coverage, ir, exceptions, clocks,
constrained, sdc, gatesim and mutants pass as well.

Top (``signoff run signoff/pme_top_respin.toml -j 4``, with the first
route's lane GDS, views and run): SIGNOFF FAIL, 24 passed, failed frozen,
ir, electrical, levels, goals and record.

===========  ======  ==========================================================
Check        Result  Figure
===========  ======  ==========================================================
equiv, rtl   pass    6 of 6 each, against the top's synthesis of the patched
                     sources and the patched RTL
bench        pass    16 of 16, the NOT LIKE run included
slack        pass    setup +18.0 ps at SS (base +16.6 ps), hold +6.8 ps
drc, lvs     pass    3 of 3 (212 of 1,058 windows), 7 of 7
macros       pass    11 of 11, the respin lane's views and GDS
frozen       error   "frozen.start is the final layout itself"
goals        error   no cells_added, cells_moved or cells_resized, since
                     frozen measured nothing
levels       fail    the respin lane's run and route-5's manager run say FAIL
electrical   fail    8 slew pins at SS (394.1 ps) and 2 at TT, as in the base
                     top; the pending row names ``pme_top`` only
ir           fail    9.19% VDD and 8.91% VSS, the check's point load; the
                     pending row names ``pme_top`` only
record       error   no row for pme_top_respin in ``runs/signoff.csv``
===========  ======  ==========================================================

Size, structure, design, crossings, placement, grid, routing, parasitics,
corners, power (186.15 mW), coverage, exceptions, clocks, constrained,
sdc, gatesim and mutants pass as well.

The respin top's database is the base's, so the frozen check refuses its
start. A trial with the base top's DEF as the start (``--only
frozen,goals``) ran 9 of 10 items and failed the outline, since the DEF
gives the core only through its rows, which end at y = 377.46 um where the
database's core ends at 456.57 um. That start is therefore not in the
configuration. Cells added, moved and resized came out 0 in that trial.
The frozen check at the top can only find the top's own layout unchanged,
which the copy makes true. The lane's change is judged at the top by the
XOR of the streamed GDS.

Run times and memory
--------------------

==============================  ==========  ===========
Step                            Time        Peak memory
==============================  ==========  ===========
synthesis, lane and top         39 s        0.27 GB
edit                            8.2 min     2.4 GB
route loop (DRT-1231 once)      50.1 min    14.2 GB
third edit and route            45.1 min    14.1 GB
views, top GDS, XOR (third)     10.4 min    1.2 GB
lane GDS, views, top, top GDS   1.9 min     1.2 GB
XOR, lane and top               7.6 min     1.1 GB
XOR, bad input                  0.7 min     0.5 GB
respin hand-off views           3.3 min     1.6 GB
lane sign-off                   24.6 min    5.6 GB
top sign-off                    45.3 min    8.1 GB
==============================  ==========  ===========

What was not done
-----------------

Both sign-off runs and the path timing above are on the first route's
database. The third route, whose lane XOR passes, was not signed off or
timed, and its hand-off views were not written again.

``make signoff`` was not run end to end. Its recipe was checked with
``bash -n``, and its respin steps were run by hand in the order it runs
them. The route loop's handling of pads outside their pins ran once on the
router (the second route). How it keeps a database after a repeated pin or
a fourth route was run only with a stub in place of the route step, in four
cases (clean, the same pin again, a new pin each route, DRT-1231 each
route), and a second make run was seen to leave each kept database as it
is.

Not run for the respin: the project's own checks (scan shift, flat timing,
the clock window, the view latency check, the top's drop), and ``make -f
eco/eco.mk model compare``, which ``make signoff`` does not call.

The pending list has no rows for the respin's electrical and ir, which
name ``pme_lane`` and ``pme_top`` only, nor for the respin top's frozen
check, and ``runs/signoff.csv`` has no respin rows. The respin runs
therefore end FAIL where the base runs end OPEN for the same figures. The
match bit's miss above is new in the respin and is not on the pending
list either.
