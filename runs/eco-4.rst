ECO 4: threshold swaps on the lane's segment step
=================================================

The lane missed setup at SS on its segment step in every build since
route-1, -76.7 ps on 919 endpoints in route-6 to route-10. Three ways at
the cause in placement and RTL were tried and none closed it at global
routing (records placement-3 and placement-4). In all of them the lane's
setup passed at the tree stage and failed after routing, and the routed
lane had no setup repair of its own, because a routed repair with new
cells had ended in shorts in the lane's dense rows (route-5).

Route-10's lane was almost all RVT off the clock tree: the specification
allows 32% SLVT, and the whole block used 5.7%. The three flavours of an
ASAP7 cell share the outline, the pins and the pin shapes, so a cell can
change flavour on the routed database without moving anything and without
any new route. The ECO stage of eco-3 already did this for slew drivers.

The change
----------

The ECO stage now does the same for setup where a level asks for it
(``flow/pme_lane.eco.tcl``, read only by the ECO stage, so that the lane's
earlier stages stay as built). On the extracted routed lane it finds the
paths at SS with less than 5 ps of slack, four for each endpoint, and moves
every cell on them one step faster (RVT to LVT, LVT to SLVT), flops
included and clock cells left out. It reads the extracted parasitics again
and repeats, up to 12 rounds. A cell that the swaps left on a hold path
under zero at SS or FF then goes back one step, round by round.

Two more settings serve the second stepping. NOT LIKE puts a spare XOR
ahead of the three registers that take the row's decision (``res_match``,
``u_results.stage_match`` and ``stat_match``), and record respin-4 measured
72.1 ps for the RVT XOR2xp5 there. Those registers keep 90 ps of setup
slack in the same rounds, and the free spare XOR and XNOR gates take SLVT.

Two faults came up while writing it: the instance names with brackets were
not found from the path pins' names, so the flops were never swapped (the
cells are now taken through ``sta::sta_to_db_inst``), and a second path
search freed the paths of the first, which crashed the stage. Each search's
cells are now taken before the next search.

Trial on route-10's lane
------------------------

A scratch clone at the new flow, with route-10's lane build folder copied
in, so that make took every stage up to the clock trim as built and ran
the ECO stage and the views (6 threads, as in the flow):

.. code-block:: text

   ECO before, ss: setup -76.7 ps, hold 16.0 ps
   ECO before, ff: setup 289.0 ps, hold 3.5 ps
   ECO: 144 free spare gates of XOR2xp5, XNOR2xp5 made SLVT
   ECO: setup round 1, 3892 paths short, 3272 cells made faster, setup -21.4 ps, hold -0.2 ps
   ECO: setup round 2, 1234 paths short, 899 cells made faster, setup -8.0 ps, hold -6.3 ps
   ...
   ECO: setup round 12, 3 paths short, 8 cells made faster, setup 5.0 ps, hold -6.3 ps
   ECO: hold round 1, 1 cells back one step, setup 5.0 ps, hold -0.2 ps
   ECO: hold round 2, 1 cells back one step, setup 4.9 ps, hold 3.2 ps
   ECO setup swaps: 3474 cells, setup 4.9 ps, hold 3.2 ps at ff and 16.0 ps at ss, 0 slew violations

Of the 3,474 cells, 2,459 went from RVT to LVT, 764 from RVT to SLVT and
252 from LVT to SLVT; 987 of them are flops. The stage took 426 s.

``signoff run signoff/pme_lane.toml --only slack,electrical,clocks,structure,equiv``
on that lane:

=====================  ==================  ==================
Figure                 route-10            trial
=====================  ==================  ==================
setup at SS            -76.7 ps, 919 ep.   +4.9 ps
hold at FF             +3.5 ps             +3.2 ps
electrical             pass                pass, 13 of 13
clocks                 pass                pass, 10 of 10
structure, equiv       pass                pass
=====================  ==================  ==================

The pending row of the lane's slack then fails as stale, as it must. The
reserved registers, read in a prototype session of the same swaps:

==========================  =========  =========
Register                    before     after
==========================  =========  =========
``res_match``               +14.1 ps   +112.5 ps
``u_results.stage_match``   +68.3 ps   +151.7 ps
``stat_match``              +94.9 ps   +144.4 ps
==========================  =========  =========

The lane's views change only in their numbers (the swapped flops load the
clock tree a little differently: the SS clock latency at one pin moved from
281.32 to 281.67 ps); its LEF is the same byte for byte. The top is built
again on them.

The top's last slew pin
-----------------------

Route-10's top left one pin over the 320 ps slew limit at SS,
``request_wdata[23]``'s D at 329.0 ps. Its driver, ``place1737``, stands
beside the APB port buffer in the south band, and the register sits 250 um
away (61 um across, 188 um up), so one BUFx3 drives 48.0 fF of wire. The
ECO's threshold swap had already made it SLVT. Three other ways had failed
at this class (record top-3: the routed repair with new buffers, and a
larger repair margin on the global routes).

A driver that is still over the limit at SLVT now takes the next larger
drive of its kind (``flow/pme_top.eco.tcl``). Its outline grows, so the
ECO's placement, which moves only new and resized cells, makes room for it,
and its nets are routed again with the hold cells' nets. On a copy of
route-10's top, with route-10's partition views, at 4 threads:

.. code-block:: text

   ECO: still over the slew limit: request_wdata[23]$_DFF_P_/D
   ECO: place1737 BUFx3_ASAP7_75t_SL -> BUFx4_ASAP7_75t_SL for request_wdata[23]$_DFF_P_/D
   ECO: 3 cells added, 7 nets to route
   ECO after, ff: setup 226.6 ps, hold 8.6 ps
   ECO after: 0 slew and 0 capacitance violations

``signoff run signoff/pme_top.toml --only electrical`` on that database
passes every slew, capacitance and fanout item and fails only on the stale
pending row of the top's slew, as it must. The top's other checks were not
run on the trial, and the flow runs the stage at 6 threads.

The second stepping on the trial lane
-------------------------------------

``make -f flow/respin.mk synth route`` in the same clone, on the trial
lane: early exit took its spare cells as before, and NOT LIKE took
``spare_22_6``, now an SLVT XOR2xp5, 6.2 um from its loads. The route
stopped on DRT-1231 at the same three scan enable pins as in route-10, in
the same order, and the fourth route finished (1,665 s). ``signoff run
signoff/pme_lane_respin.toml --only slack,electrical``: setup +4.8 ps and
hold +1.8 ps, electrical 13 of 13, and the pending row of the respin's
slack fails as stale. Route-10's respin lane read -76.8 ps, and the match
bit alone -23.8 ps in route-7.

Not run on the trials
---------------------

The full sign-off, the flat timing, the scan shift and the XOR of the
trial databases. The release build that follows runs all of them.
