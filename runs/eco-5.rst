ECO 5: the manager's stream gates, and the top's slew pins
==========================================================

Route-11 left two misses that the ECO stage can reach. Flat timing missed
setup at SS by 4.5 ps at one endpoint, the enable of the manager's clock
gate ``u_values_staging.u_gate_spill.u_icg_part2``, and the top's sign-off
had five pins over the 320 ps slew limit. Each was tried first on
route-11's databases, with the stage run on its own in a scratch folder at
6 threads, before the flow was committed.

The manager's clock gate
------------------------

The path runs from ``s_vals_tvalid`` through the manager's port buffer and
five cells to the gate's enable. In the manager's own flow it has 39.3 ps
to spare, and in flat timing it misses by 4.5 ps. Three things take the
difference. The block's budget gives the input 440 ps, while in flat
timing the top's 400 ps budget counts from the top's port register and the
top's port buffer with 21 fF of wire adds about 58 ps. The gate is clocked
145 ps ahead of the port's reference register (183.2 against 328.4 ps in
the block), so it gets no help from a late capture clock. And flat timing
applies the 5% derates across all levels.

A first trial moved every manager path with less than 15 ps at SS one
threshold step faster, as the lane's ECO does (record eco-4). It stopped in
the manager's later repair::

   ECO: setup round 1, 2 paths short, 10 cells made faster, setup 15.6 ps, hold 2.9 ps
   [ERROR EST-0104] inconsistent parasitics state

The swapped cells' nets had lost their extracted parasitics, and the
incremental global route then tried to estimate them. The ECO stage already
read the parasitics again for the top's hold-only repair; it now does so at
every level that swapped a cell. With that fix the trial ran through, but
flat timing still read -4.5 ps: the ten cells were all on the pattern
store's address inputs (the manager's worst paths at sign-off, +0.3 ps),
and the stream gate's path, at 39.3 ps, was never short of 15 ps.

The third trial keeps 60 ps at the enables of the manager's clock gates in
the values staging (``flow/pme_manager.eco.tcl``). One round took 15 cells
one step, five of them on the gate's path (``_17967_``, ``_17968_``,
``_17970_``, ``wire3206``, ``wire3207``)::

   ECO: setup round 1, 6 paths short, 15 cells made faster, setup 15.6 ps, hold 2.9 ps
   ECO after, ss: setup 15.6 ps, hold 22.5 ps
   ECO after, ff: setup 283.1 ps, hold 8.2 ps
   ECO after: 0 slew and 0 capacitance violations

Flat timing at SS (``scripts/flat_timing.tcl``) with this manager and
route-11's lanes and top:

=====================  ==================  ==================
Figure                 route-11            trial 3
=====================  ==================  ==================
setup, func SS         -4.5 ps, 1 ep.      +4.9 ps (the lanes' compare)
hold, func SS          +15.0 ps            +15.0 ps
clk skew, SS           99.4 ps             99.4 ps
=====================  ==================  ==================

The stream gate's path is no longer among the 20 worst endpoints. Hold at
FF was not run on this combination; route-12 read +3.2 ps there.

The top's slew pins
-------------------

Route-11's five pins have three causes, read from the routed top with its
extracted parasitics:

- ``place1743/A``, ``hold2010/Y`` and ``request_index[6]``'s D sit on two
  APB request nets. The ECO's hold repair had put a BUFx2 beside each port
  buffer in the south band, which then drove 120 to 150 um up to the
  register. One of the two nets took 176 um of M2 in the band.
- ``north_line_data[61]``'s D is the far load of a manager output. The
  manager's pin is on its south edge, and the north copy of the
  distribution pipe sits 103 um up, over the manager on M7. Its driver is
  inside the manager, out of the top's reach.
- ``scan_feed_in_6_2/A`` is a scan feed buffer north of the manager. Its
  net left the M7 crossing that the other 17 feed nets over the manager
  take, and ran 60 um east on M4, up the out stage's area on M3 and back,
  235 um in all against 113 um straight. Six feed buffers stand within
  4 um of each other in the channel there.

The top's ECO now gives a partition pin that is over the slew limit at a
far load a buffer beside the pin, which takes the loads over the limit, and
moves each new hold buffer beside its loads, so that the path's own driver
drives the long wire (``flow/pme_top.eco.tcl``). On route-11's top with
route-11's views::

   ECO before: 11 slew and 0 capacitance violations
   ECO: block_drive_0 at the pin u_manager/dist_line_data[61] for north_line_data[61]$_DFF_P_/D
   ECO: hold round 1, 8 hold buffers moved beside their loads, hold 8.5 ps
   ECO: scan_feed_in_6_1 BUFx4_ASAP7_75t_SL -> BUFx5_ASAP7_75t_SL for scan_feed_in_6_2/A
   ECO: 9 cells added, 19 nets to route
   ECO after, ss: setup -49.0 ps, hold 11.9 ps
   ECO after, ff: setup 208.7 ps, hold 8.5 ps
   ECO after: 1 slew and 0 capacitance violations

The one pin left is the feed net's, at 398.7 ps as in route-11: the larger
drive gives it nothing, because the wire's own resistance sets its slew on
the detour. The setup figures are the flow's own, which read the top
against its views without the derates; the top's sign-off figure comes
from the release build. The feed net needs its buffers spread in x where
the chains cross a partition, which is a floorplan change and was not
tried here.

Flat slew
---------

The flat timing report has listed slew violators since it was written,
without judging them. Route-11's flat run at SS lists 32 pins over 320 ps,
against the top's five at sign-off. 18 of them are inside the lanes, on the
lanes' input nets (``u_lane3/hold14619/A`` at 682.5 ps): a pipe register's
inverter in the top drives 73 fF to the same input of two lanes, and inside
each lane the port's net runs to a hold buffer ahead of the input buffer.
The lane's own sign-off drives that port from an ideal BUFx4, and the top's
sees only the pin's capacitance, so neither level reads the real slew. Of
the other 14, five are the top's own sign-off pins and nine are pipe
registers behind manager outputs, the same kind as ``north_line_data[61]``,
which the top's sign-off reads through the manager's timing view. The flat script now judges slew and capacitance
(``electrical`` in each run); on route-11's lanes and top with trial 3's
manager it fails::

   FAIL electrical.func_ss             32 pins over the slew limit, worst u_lane3/hold14619/A at 682.5 ps (limit 320.0)

The cause is in the partitions' port constraints, which give their inputs
no transition, so the fix is a transition budget at every partition input
and a matching limit at the top, and a build of every level.
