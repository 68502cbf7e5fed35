Function checks 2
=================

Four faults were shown at the block's ports, and each got a testbench test
that fails on the RTL of 32cb34c before its mend. The tests run inside
existing runs, since the bench already has the twelve runs that the command
allows. Each failing line below is the bench's own, from
``signoff run signoff/pme_top.toml --only design,bench`` on 32cb34c with the
tests of 8b7d5c5; the lane and manager configurations failed the same four
runs with the same lines.

=================  ==========================  =================================================
Fault              Run                         Failing line on 32cb34c
=================  ==========================  =================================================
offsets FIFO       ``basic``                   only 270 rows in chunks of 1 went into the offsets
depth                                          FIFO while the values waited (270 offsets beats),
                                               768 must
null rows          ``workload``                with every second row null the values stream ran
                                               at 43.909 bytes per cycle, below 64
CHAIN piece        ``workload +case=rate``     rows of 64 bytes against '%Complaints%' took 6.00
settle                                         cycles each in a lane (0.667 rows per cycle for
                                               four), the settle bound gives 5 (0.800)
APB and rst_n      ``reset_cdc``               APB outputs changed between pclk edges: pready 1
                                               at 88160.339 ns, pready 0 at the edge 88170.142 ns
                                               (rst_n fell at 88163.140 ns)
=================  ==========================  =================================================

Causes and mends, in short:

* The offsets input ended its FIFO word at every chunk end, so the 256-word
  FIFO held at most 256 chunks. Each entry of a word now carries its own chunk
  flags and slot (9254b9d).
* A null row had no line work, so the batch cutter spent a cycle on its
  descriptor alone and then one more to drop its line before the next row's
  first read. A null row now drops its own lines with its descriptor, and a
  row with only its descriptor left takes the next row's first line in the
  same cycle (9ae61cd, 714d98a).
* A CHAIN test that failed at every head hit sent the sequencer back to the
  head in the shifted window, which brought only 8 new offsets into view. It
  now restores the next 32-byte window, saved as the test starts, and ends the
  row at once where the head no longer fits (3bb2f67).
* The APB side used the core reset synchronizer's output, which falls at any
  phase of ``pclk``, as data in its state machine and in the pin's ``pready``
  gate. The level now passes a two-stage synchronizer in ``pclk`` first
  (e14b6a8).

=====================================  ===========  ================
Figure                                 32cb34c      8bc2af0
=====================================  ===========  ================
rows taken with values silent, 1-row   270          768 (all)
chunks (2, 4, 7 rows a chunk)          (530, 532,   (786, 788, 794)
                                       623)
values rate, every 2nd row null        43.9         64.0
values rate, every 4th row null        50.8         64.0
values rate, one row in ten null       58.2         64.0
lane cycles a row, 64-byte rows,       6.00         4.00 (the input
``'%Complaints%'``                                  is the limit)
lane cycles a row, the plan's          10.00        8.00 (the input)
128-byte example
APB outputs changing between edges     8 of 80      0
(``reset_cdc`` phases)
=====================================  ===========  ================

The depth figures of both columns and the scratch figures for 2-, 4- and
7-row chunks come from a scratch bench of pme_top that held the values back
until ``s_offs_tready`` had been low for 3,000 cycles, not from the committed
test. On the second stepping's early exit case the lanes' step probes count
6,394 steps, which is exactly the model's count after the mend (the first
stepping's 7,856 too), and the patched bench passes.

The sustained rate by chunk size was measured on 8bc2af0 with the workload run
over scratch cases of 8,192 rows of 64 bytes against ``'%needle%'`` (values
bytes per cycle):

======  =====  =====  =====  =====  =====  =====
Rows    1      2      3      4      8      16
Rate    23.6   41.4   55.4   64.0   64.0   64.0
======  =====  =====  =====  =====  =====  =====

Not run: the split APB state of the fault (2'b11), which zero-delay simulation
cannot reach; only the ``pready`` glitch shows at the pins. A ``rst_n`` fall
inside the setup window of the clock edge at which the pattern store takes a
PAT_CTRL write can still reach the store's registers at different edges, so
the segment written then is undefined. This is a reset used as a reset, and
the integration notes tell software to rewrite a slot written around a core
reset.
