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
