Floorplan check 1
=================

The first run of ``scripts/check_floorplan.tcl`` on the placed levels of
commit 71ae239 failed three checks on the lane, two on the manager and two on
the top::

    FAIL layers.route   flow setting max_routing_layer missing from flow/pme_lane.tcl, database Pad, plan M6
    FAIL spares.share   598 spare cells in 23 groups, 1.91% of 31391 logic instances and macros
    FAIL spares.mix     23 groups against the plan's mix ..., 5 families short
    FAIL scan.swap      2228 flops, 2222 scan flops, 0 excluded by the flow, 6 other, bound 0

The flow never set a routing layer range, so the database recorded none. The
spare groups were sized at 2% of the instances before placement, whose
buffers diluted the share to 1.91%, and their mix left out the inverters,
AOI22, XOR2, XNOR2 and spare flops that the plan gives. The top's six reset
synchronizer flops have no scan twin, and the flow did not list them.

The fix set ``min_routing_layer`` and ``max_routing_layer`` per level and
``set_routing_layers`` before global placement, took the plan's mix, aimed the
share at 2.5% and listed the reset synchronizers in ``scan_exclude``. At
commit c272d49 every check passes on every level:

=============  ==========  ============  ================
Level          Spares      Farthest, um  Utilization
=============  ==========  ============  ================
pme_lane       2.31%       16.1          45.6% (64.3%)
pme_manager    2.74%       16.4          52.2% (72.0%)
pme_top        none        --            7.2% (84.3%)
=============  ==========  ============  ================

Utilization is the synthesized cell area with taps over the core less the
macros and their 2 um halos, with the figure that counts macros in brackets.
Scan chains are not stitched yet, so the check counts only the flop swap.
