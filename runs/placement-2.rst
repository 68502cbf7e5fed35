Placement 2: batch close on the last descriptor
===============================================

All three levels were synthesized and placed again at commit c272d49, with
the RTL that closes a batch on its last descriptor and with the flow settings
that the floorplan check asked for (spare mix and share, recorded routing
layers, the top's scan exclusions).

The change it decided is in the RTL. The descriptor channel used to carry one
close word per batch besides one descriptor per row, so on 64-byte rows a
batch of 64 lines needed 65 descriptor cycles. Once staging filled, the
integrated design took 0.9867 values beats per cycle over 30,720 aligned rows
and 0.9865 unaligned. With ``dist_desc_end`` both measured 1.000, so the run
was taken to check that the extra flag and the lane's own count of lines cost
no timing.

=================  ===========  ===========  =============  =============
Level              WNS SS, ps   Hold FF, ps  Synth cells    Placed cells
=================  ===========  ===========  =============  =============
pme_lane, before   +2.9         -1.9         27,170         33,220
pme_lane, after    +0.4         -3.6         27,170         33,670
pme_manager, bef.  +2.7         -29.9        19,960         25,107
pme_manager, aft.  +4.3         -29.8        19,933         25,201
pme_top, before    +39.9        +7.4         6,443          11,106
pme_top, after     +50.8        +7.0         6,443          11,028
=================  ===========  ===========  =============  =============

The lane's worst path is now the segment step itself, from the window
register through the compare array and the leftmost-hit logic into
``u_sequencer.row_left``::

    Startpoint: u_compare.window[176]$_DFF_P_
    Endpoint: u_sequencer.row_left[18]$_DFFE_PP_
    ...
    761.1 v place7417/Y (BUFx6f_ASAP7_75t_SL)

The hold misses are on SRAM ``wd_in`` pins, whose 50 ps hold check with the
10% derate needs about 58 ps. Hold is repaired after the clock tree, which
this flow does not build yet, so these figures use ideal clocks. The manager's
SLVT share is 1.3% of placed cells, the lane's 5.4%.

Not checked here: clock tree, routing, parasitics from extraction, IR drop and
the sign-off run; the partition views the top used were written from these
placed partitions, without clock latency.
