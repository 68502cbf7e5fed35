ECO 3: threshold swaps for the last slew pins
=============================================

After partitions-1 the lane had 4 pins over the 320 ps slew limit at SS
(worst 377.4 ps) and route-5's top had 8 (worst 394.1 ps). The routed
repair stage fixes them in the manager, but in the lane its route of the
changed nets ended with 57 violations in the dense rows, and at the top its
new buffers' nets detoured round the partitions and made setup worse
(record eco-2).

Every one of these pins is driven by a small cell (INVx1, INVx2, BUFx2,
BUFx4) in the regular or low threshold flavour. The flavours of a cell share
the outline, the pins and the pin shapes, so a driver can be made faster
without moving anything and without any new route. The repair stage now
does that where a level asks for it (``eco_threshold_swap``, on in the lane
and at the top): it reads the extracted routed design, lists the pins over
the slew limit at SS and FF, and moves each data driver one step from R to
L or from L to SL, in up to two rounds. Clock nets are left to the clock
trim.

Trials in scratch folders, each on a copy of the named build's
``clock_trim.odb``, at 4 threads, with the stage's own extraction and
timing:

.. code-block:: text

   lane, partitions-1:
   ECO before: 4 slew and 0 capacitance violations
   ECO: _33113_ INVx2_ASAP7_75t_R -> INVx2_ASAP7_75t_L
   ECO: _33305_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_L
   ECO: _33113_ INVx2_ASAP7_75t_L -> INVx2_ASAP7_75t_SL
   ECO threshold swaps: 3, setup -79.3 ps, hold 5.9 ps, 0 slew violations

   top, route-5:
   ECO before: 8 slew and 0 capacitance violations
   ECO threshold swaps: 11, setup -54.2 ps, hold 6.8 ps, 2 slew violations
   ECO: still over the slew limit: request_wdata[20]$_DFF_P_/D
   ECO: still over the slew limit: request_wdata[28]$_DFF_P_/D

=====================  ==================  ==================
Slew pins over 320 ps  before              after the swaps
=====================  ==================  ==================
lane (partitions-1)    4                   0
top (route-5)          8                   2
=====================  ==================  ==================

Setup and hold read the same before and after in both trials. The top's
setup figure here is the stage's own (-54.2 ps before and after), not the
sign-off command's (+16.6 ps on route-5), and it was not looked into.

The two pins left at the top are the D pins of two APB write data
registers. Their input buffers stand by the APB pins on the south edge
(x = 171 um, y = 2.4 um), while the registers sit in the manager's band at
y = 190 um, beside the rest of the request registers and the
synchronizer that they feed. Each D net runs 190 um over the lanes, on M7,
and a faster buffer is not enough. Moving the request registers to the APB
band, or a repeater in the channel, would shorten it; neither was tried.

A larger slew margin for the top's repair on its global routes (40% in
place of 20%, so that nets whose estimate reads over 192 ps get buffers)
was tried on route-5's top tree, at 4 threads: the incremental global route
after the repair stopped with ``[ERROR GRT-0232] Routing congestion too
high``, where the same stage with the flow's 20% repaired 163 slew pins and
routed. The channels take no more buffers, so the margin stays at 20%.

The trials were not signed off; the next full build carries the stage.
