Chunk turns 1
=============

The block takes 64 bytes a cycle on runs of 64-row chunks and on runs of
4-row chunks, but not where one kind of run turns into the other. This
record covers the bench's new chunk_turns case, which measures that, and
the trials that found where the turn loses its cycles. No mend is in the
design; the miss is listed under chunk_turns.

The case
--------

``model/gen_cases.py`` writes chunk_turns: 12,288 rows of 64 random
lower-case bytes, 30% with ``needle`` at a random place, against
``'%needle%'``. The rows come in runs of 768 to 1,279 rows in whole chunks,
64-row chunks first and 4-row chunks next, in turn: twelve runs and eleven
turns, the last run holding the 56 rows left over.
The bench runs it after chunk_rate when ``+turns`` is given (``make
chunk-turns``). Both streams offer a beat in every cycle from the case's
start, and ``m_res_tready`` stays high. The rate is timed over the rows after
the first 1,024 and before the last 256, in values beats taken and in rows
answered, and both must be 64 bytes a cycle.

On the RTL at the head (``make chunk-turns``)::

   chunk turns: values beats 11008 in 11323 cycles (62.220 bytes per cycle), rows 11016 in 11396 cycles (61.866)
   ERROR at 53339.796 ns: chunk turns: values beats taken at 62.220 bytes per cycle
   ERROR at 53339.796 ns: chunk turns: rows answered at 61.866 bytes per cycle

The check was also run on a copy of the case with 64-row chunks only,
written by the same generator with the run's chunk size held at 64, where
it read 64.000 for both figures and passed.

Where the cycles go
-------------------

A scratch copy of the bench logged every cycle in which the values stream
was held, with the collector's lane order queue and the cutter's bank
credits. Each turn from 64-row into 4-row chunks after the first held the
values for 76 cycles, and no other place held them:

==========================  ======  =====================  ================
Turn (first values beat)    held    order queue full (16)  no bank free
==========================  ======  =====================  ================
3,439                       76      46                     23
5,555                       76      44                     20
7,835                       76      44                     20
10,211                      76      44                     20
==========================  ======  =====================  ================

At the turn every lane is still deciding a 64-row batch, which takes it
about 190 cycles. A 4-row chunk takes a whole bank, so the short chunks fill
the lanes' second banks within about 20 cycles, and the cutter waits for a
bank. The collector takes one bit a cycle in batch order, so it trails the
long batches, and its 16-entry queue fills with short batches behind them.

A trial with a 128-entry queue (the collector's pointers and count widened,
nothing else changed) held the values for 40 cycles at each of those turns,
27 of them with no bank free, and read 63.213 and 62.848 bytes a cycle. On
the chunk_rate case the same trial lost 95 cycles at the turns where the
design loses 158, and in each of those cycles no lane had a free bank.

What a mend needs
-----------------

The queue and the banks both bind. A mend needs a deeper order queue and
more room for short chunks in the lanes: either a bank that holds several
short batches, which changes the lane's loader, fetcher and sequencer, or a
batch that holds several chunks of the same pattern, with the collector told
where each chunk ends inside it, which needs a queue entry for each chunk.
Either moves the layout of every level, so neither was tried here.
