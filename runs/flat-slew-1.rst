Flat slew 1: a transition budget in the partitions' views
========================================================

Route-16's flat timing found 49 pins over the 320 ps slew limit at SS, worst
``u_lane3/input166/A`` at 879.2 ps, and neither level's own sign-off reads
them. This record covers one trial of a fix. It failed at the top's global
route and was dropped; the miss stays listed under flat_timing.

Cause
-----

Read from route-16's databases with their extracted parasitics:

- ``write_timing_model`` gives a partition's input pin a capacitance and no
  slew limit, so the top's repair and sign-off check nothing at the
  partitions' pins. At the top, the pin ``u_lane3/dist_line_data[217]``
  reads 828 ps, behind a BUFx4 (``place1902``) that drives 52.5 fF of top
  wire across lane 2 and the pin's 21.4 fF.
- Inside the lane, that port's net runs about 100 um to its input buffer.
  In the lane alone, with the SDC's BUFx4 at the port, the pin reads 96 ps
  and the buffer's input 115 ps, and the worst such net takes 96 ps to
  181 ps.
- The manager's views give an output pin the transition of the output
  buffer's own table, while the buffer can stand 90 um inside from the pin
  (18.9 fF of wire on ``dist_line_data[279]``). The top's own timing reads
  240 ps at the far register of that net, flat timing 453 ps.

Trial
-----

The abstract stage wrote ``max_transition : 250`` on every input pin of both
partitions' Liberty views but ``clk``, so that the top's repair and
sign-off would hold it. Loaded with route-16's top, the views showed 165
pins over the budget, which confirmed that the limit is read. The top was
then built again from its floorplan.

The placement repair found 40 slew violations and inserted 73 buffers, the
tree stage's repair 126 more in 74 nets. The channels beside the
distribution pipe are full, so legalization put the buffers far from their
nets: ``place4445``, driven by ``_5718_`` at x = 139.7 um for pins at
x = 141.5 um, landed at x = 190.0 um. The first global route ended with
13,563 of overflow, three such nets taking 136 gcells each over lane 2, and
the incremental route after the first repair stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Route-16's top, built from the same floorplan script without the budget,
passed this stage.

Next
----

A budget at the partitions' pins needs room for the repair in the channels,
or a repair that resizes the pipe's drivers in place rather than buffering.
The manager's far loads need its output buffers kept beside their pins,
which is a change to the manager's placement. Neither was tried.
