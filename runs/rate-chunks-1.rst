Rate chunks 1
=============

Three faults kept the block below the input's 64 bytes a cycle on 64-byte
rows against ``'%needle%'``. They left every match bit right. This record
covers the RTL mends (lane at 70595d0, batch cutter at 30e8a0b, 7dd250b and
8bdddde), the bench's new chunk_rate case and the checks run on them. The
layout of these mends is record route-16.

Faults and mends
----------------

* Lane, rows that span three half-lines. Since 82b86e2 a row that starts
  past the first word of a half-line loads only when all three of its
  half-lines are in the four-slot ring. The third could be read only after
  the row before had freed a slot, and the next row's readiness is
  registered, so such rows took 4 cycles a lane, with nothing to spare. A
  row of up to 64 bytes after a row decided early waited inside the row for
  its third half-line (``make settle-bound``, settle_after: 160 of 1,997
  rows over the bound). With the ring full the fetcher now reads the next
  half-line all the same, into the oldest slot, and keeps it when that slot
  is freed in the next cycle. A decision releases the ring at once, and the
  next row's readiness counts a half-line written in the same cycle.
  A first try read the arriving half-line straight into the window through
  a bypass of the ring. It met the bound but took the lane's synthesis to
  4,475 um² (48.2% at floorplan, over the band of 44% to 48%), so it was
  dropped.
* Batch cutter, dealing. Batches went to the lanes in strict rotation, and
  an open waited for the lane at the turn. Chunks of 65 to 72 rows make one
  batch of 64 rows and one short one, so the long batches all fell on two
  lanes. A batch now goes to the idle lane whose last batch is the oldest,
  else to the least recent lane with a free bank, never to the lane of the
  batch still open, and a lane that needs the pattern is loaded first.
* Batch cutter, null tail. A chunk whose last row is null and off the line
  grid left its last line to a drain cycle after the row. That line is now
  dropped with the last descriptor.

The lane choice first missed manager sign-off setup by 7.2 ps at SS, from
``cfg_pat_valid`` through the pick check to the next-op register's clock
gate (2 of 11,387 endpoints, ``signoff run --only timing`` on the first
manager layout). A due pattern load now holds the open also while an APB
write holds the load, so the port term left the open (8bdddde).

================================  ==========  ==========
Synthesis (flow/synth.tcl)        6c24025     8bdddde
================================  ==========  ==========
lane cells                        30,081      30,305
lane area, um²                    4,337.5     4,358.8
lane utilization at floorplan     47.3%       47.5%
manager cells                     20,357      20,648
manager area, um²                 2,799.2     2,823.2
manager utilization at floorplan  --          51.8%
================================  ==========  ==========

The utilizations are the floorplan check's (cells and taps over the free
core, band 44% to 48% in a lane and 50% to 54% in the manager). The lane's
47.5% is estimated from its area; route-16 gives the checked figure.

Figures
-------

Scratch runs of the top bench, 8,192 rows of 64 random lower-case bytes
(30% with ``needle``) a run, both streams offering a beat in every cycle,
steady state over the middle of each run, bytes a cycle in values taken and
in rows answered (rows a cycle times 64):

=============================================  ===============  ===============
Chunks                                         6c24025          f8b98f7
=============================================  ===============  ===============
512 rows, aligned                              64.00 / 64.00    64.00 / 64.00
512 rows, 8, 24 or 56 bytes into a line        62.8 / 62.2      64.00 / 64.00
65 rows                                        55.6 / 55.2      64.00 / 64.00
68 rows                                        58.5 / 58.3      64.00 / 64.00
72 rows                                        62.4 / 61.8      64.00 / 64.00
64 and 4 rows in turn                          58.5 / 58.2      64.00 / 64.00
4, 4, 4 and 65 rows in turn                    44.9 / 44.8      64.00 / 64.00
an 8-byte row and 64 rows                      32.8 / 32.8      64.00 / 64.00
a 24-byte row and 4 rows, the last null        53.3 / 53.3      64.00 / 64.00
=============================================  ===============  ===============

The bench's chunk_rate case (``+test=workload``) times each part over its
second half, with the staging full so that every cycle the cutter loses
holds a values beat. On 6c24025's RTL it fails 13 of its 15 parts (part 2:
rows at 57.6 bytes a cycle; part 9: values at 44.8; part 11: 53.3) and the
null-row run's three parts with held cycles; on f8b98f7 every part runs at
64.000 in values and rows. ``make settle-bound`` passes every case: 20,869
judged rows, none over the bound (own ring waits in 3 rows of settle_random,
within their bound). Every run of the sign-off bench passes.

What is still open
------------------

All parts of chunk_rate together, with the turns between them, take 14,456
lines in 14,614 cycles (63.3). The turn from part 10 into chunks of five
rows holds the values for about 200 cycles once. The collector takes one
bit a cycle, the input's row rate, so it never catches up on a lag, and its
16-entry lane order queue and the lanes' result buffers, two batches each,
fill with short batches while it works through the long ones. A trial with
the queue 32 and 128 deep lost 95 cycles in place of 158. The sign-off
bench prints this figure, ``make chunk-turns`` judges it and fails, and it
stands in the pending list as ``chunk_turns``.

The first chunk turn with rows 8 or 24 bytes into a line adds three cycles
of lag once (later turns add none), which a part of two chunks could not
tell from a rate loss, so parts 1 to 4 have four chunks and parts 11 to 15
about 600 lines. Random null rows with rows at random offsets reached 64.0
in values but 63.3 to 63.7 in rows answered over the middle of a run in the
cutter's scratch runs; whether that is lag that settles or a loss was not
found.
