Top 2: the out stage's hold cell, and the scan nets' route
==========================================================

Trials of the top alone, from the tree stage (trial A) or the floorplan
(trial B) to GDS at 6 threads, on copies of route-7's build folder: its
routed lane and manager, whose views are byte for byte those of a build of
the same commit from an empty folder, and its top stages before the ones
that changed. Figures are read by ``openroad`` on each trial's final
database with its SPEF, one corner a session, functional constraints
unless named. They are the flow's, not sign-off's.

The out stage's hold cell
-------------------------

*Cause* (route-7, ``runs/route-7.rst``). The hold repair after the tree
puts its delay at the first driver on a failing path whose failing loads
have the setup slack for it. On ``u_out_stage.u_skid.spare_valid``'s path
that is the port itself: ``m_res_tready``'s net has one load, its port
buffer ``input46``, so the repair's HB4xp67 (``hold2133``, 104 ps at SS)
stood before every out-stage register, and the 47 data and keep registers
missed setup by 96.4 ps at SS.

*Fix* (``flow/pme_top.clock.tcl``, ``keep_input_port_nets``). Once the
tree has landed, the top's input port nets, clocks aside, are marked
dont_touch for the repairs that follow, on the placed, the globally routed
and the extracted design. The repair then goes on to the nets behind the
port buffer, where it delays only the loads that fail hold. The change
is in the top's own clock procedures, so the partitions' stages keep their
content hashes.

*Trial A* (route-7's top stages up to placement, the tree stage and all
after it again; 803 port nets kept):

=====================================  ==============  ==============
Figure                                 route-7         trial A
=====================================  ==============  ==============
setup after the tree (flow, both       +4.7 ps         +22.8 ps
corners)
``m_res_tkeep[2]``, setup SS           -98.0 ps        +16.9 ps
``spare_valid``, hold FF               +9.1 ps         +8.4 ps
``out_tvalid``, hold FF                --              +31.3 ps
worst hold, func FF                    +8.2 ps         +8.2 ps
worst hold, shift FF                   --              +18.5 ps
=====================================  ==============  ==============

The two hold cells now stand where the two registers' cones leave the
others: ``hold2134`` (HB4xp67, 34.1 ps at FF) after ``_9063_`` on
``spare_valid``'s branch, and ``hold2139`` (43.5 ps at FF) after
``_7210_`` on ``out_tvalid``'s. The worst setup of trial A is no longer
the out stage but three scan outputs: ``scan_out[2]`` -63.4 ps,
``scan_out[3]`` -51.7 ps and ``scan_out[1]`` -34.0 ps (route-7: -79.3 and
-49.0 ps read the same way). Six pins break the 320 ps slew limit at SS:
``request_index[7]`` D 470.5 ps, ``hold2256/Y`` 376.9, ``wire2059/A``
354.3, ``wire2171/A`` 340.9, ``wire2157/A`` 337.1 and ``request_wdata[10]``
D 321.8 ps (route-7: three).

The scan outputs' miss
----------------------

*Route-7's path.* ``scan_out[2]`` starts at lane 0's last scan register:
the lane's view gives 565.7 ps from its clock pin to its ``scan_out[2]``
pin at SS, and the top's wire from that pin (108.1, 378.6 um) to the port
(158.7, 0 um) took 609 ps more. The tree stage left the net with two
buffers from placement, ``place1883`` beside the pin and ``place1882`` in
the south pipe channel at (115.1, 176.7 um), and the first global route
took ``place1882``'s net straight down on M7 at x = 115 um to the APB band.
The repair on the global routes then found its slew too high, and put
``wire2157`` beside the driver and ``wire2156`` in lane 3's channel at
(115.5, 90.3 um). The incremental route after it took the new net from
``wire2157`` 109 um east along the south pipe channel on M2 to the die's
east end, and the second repair put ``wire2235`` there, at (226.8, 177.0
um). The routed wire so runs 220 um east and back, 109 um of it on M2,
and ``wire2156`` then drives 250 um of M6 and M7 to the port buffer
(151.8 and 201.6 ps for the last two stages).

*The router's detours.* Route-7's global routes have 213 nets whose
guides are more than 1.5 times their pins' half perimeter (of those over
20 um), 132 of them more than twice, 22,300 um of wire in all; the
routed database has 122 such nets. Among them are pipe nets to lanes 0
and 3, such as ``north_line_data[98]``, whose pins stand at x = 43.2 um on
lane 1 and lane 0 and whose route runs along the north pipe channel to the
die's east end, up the 2 um strip beyond the lanes and back (461.6 um for
a half perimeter of 89.5 um). They sit at lane pin columns about 20 um
apart (x = 43, 63, 83, 103, 143, 153 and 162 um). A fresh 3D global route
of route-7's tree-stage database, with one setting changed at a time,
gave:

==================================  ================  ===========  ==========
Global route of route-7's tree      nets over 1.5x    over 2x      overflow
stage
==================================  ================  ===========  ==========
as in the flow                      185               115          58
M7 kept whole (no adjustment)       183               117          62
M2 and M3 adjusted by 0.3           195               116          30
top's M7 straps removed             182               115          81
the whole power grid removed        151               94           2
==================================  ================  ===========  ==========

So the grid and the layer adjustments are not the main cause; what makes
the 3D router leave these columns was not found. The scan outputs' nets
meet it when the repair splits them and the incremental route places the
pieces.

Trial B: a buffer in every channel on the scan nets
---------------------------------------------------

*Change* (``flow/pme_top.floorplan.tcl``, ``feed_scan_nets``). At the
floorplan, each net between a partition's scan pin and a south-edge scan
port gets a buffer in every channel from the pin's own down to lane 3's
(40 nets, 96 buffers), so that no stretch is longer than one partition's
crossing. Buffers in the two pipe channels join those channels' fences.
The nets between the buffers are kept from the repairs, since the
timing-driven global placer otherwise takes out every buffer that it may
touch: with nothing kept, only the 20 buffers next to a scan input port
were left after global placement. Three runs stopped before the one that
counts:

- the buffers set dont_touch themselves: the power grid's global
  connection passed over them (192 supply pins open, stopped by the
  placement checks); with their supplies joined at the floorplan, the
  repair on the global routes stopped at a buffer's kept input
  (RSZ-3006);
- a fence of their own in lane 3's and lane 0's channels: it kept every
  other cell out of those channels, moved the APB registers, put the
  top's clock groups at 600 to 745 ps against the window of 510 to 550,
  and the global route overflowed (49,018); stopped;
- with the nets kept, the setup repair after the tree stopped on the scan
  enable's kept port net (``ODB-0373``, attempt to connect to a
  dont_touch net), since that repair does not ask whether a net is kept.
  The scan enable and the test mode, which every sign-off mode holds
  constant, are now left out of ``keep_input_port_nets``.

*Result* (tree stage: setup +21.2 ps and hold +8.4 ps in the flow;
global route overflow 35):

=====================================  ==============  ==============
Figure                                 trial A         trial B
=====================================  ==============  ==============
worst setup, func SS                   -63.4 ps,       -3.0 ps,
                                       ``scan_out[2]`` ``m_res_tdata[62]``
                                                       (9 endpoints)
lane 0's scan outputs, setup SS        -63.4 to -34.0  pass
worst hold, func FF                    +8.2 ps         +8.9 ps
pins over the slew limit at SS         6 (470.5 ps)    3 (596.1 ps)
=====================================  ==============  ==============

The scan outputs pass. In the flow's own reading the out stage's paths
from ``m_res_tready`` land at -3.0 to +1.7 ps, where trial A left them
+16.9 ps. Sign-off on trial B's final database (``signoff run --only
slack,electrical,routing``, which extracts afresh) passes slack and
routing::

    figures: setup_slack_ns=0.004455 hold_slack_ns=0.008913
    fail pending/*: nothing fails under the pending row pme_top:slack:
      remove the row
    fail slew/func/SS: 3 pins over; worst apb_rst_n$_DFF_PN0_/RESETN
      0.5961 ns (at most 0.32), u_apb_reset.meta$_DFF_PN0_/RESETN 0.596 ns

Three slew pins remain, on nets of the APB side whose registers stand in
lane 3's channel (y = 93 um, as in route-8), 90 um from their pins on the
south edge: the APB reset synchronizer's two RESETN pins at 596 ps, behind
the port buffer ``input47``, whose net runs 260 um for that span (82 um of
it on M2), and ``output803`` at 448.6 ps from ``apb_prdata[31]``'s
register. The release
build (route-8, 7d85eaf) has trial A's flow; trial B is in the flow from
ca6401e and has not been through a release build.

Trial D: the routed repair of slew on trial B
---------------------------------------------

On trial B's routed top (its clock trim database), the repair stage was
run again by hand with the full routed repair (``eco_repair 1``: slew,
capacitance and hold on the extracted wires) in place of the hold-only
one; not in the flow. With the threshold swaps on as well, the stage
stopped after the swaps on ``EST-0104`` (inconsistent parasitics state)
at its first ``repair_design``, the state that the hold-only mode avoids
by reading the SPEF again; no level's flow uses that combination today.
With the swaps off, the repair found 11 slew pins, inserted 2 buffers on
14 nets and 1 hold buffer, and the incremental route ended clean (85
violations down to 0 in five iterations). Sign-off ``--only
slack,electrical,routing`` on the result: setup +4.4 ps, hold +8.9 ps,
routing pass, and 8 slew pins at SS (the APB reset synchronizer's RESETN
at 642.6 ps), against trial B's 3. The repair left the reset synchronizer's
net as it was, and the swaps that it replaced had fixed more pins than it
did; the routed repair of slew is not the fix for these nets.
