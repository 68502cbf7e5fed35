PME plan
========

The PME is a four-lane SQL LIKE pattern-match engine for ASAP7 at 900 MHz.
Rows enter as Arrow offsets and values on two AXI4-Stream inputs at the west
edge. The lane manager cuts them into batches of at most 4 KB and deals the
batches to four match lanes, and its collector puts the lanes' match bits back
in row order and sends 64-bit bitmap words out at the east edge. Software
loads patterns and reads counters over APB at the south edge. Ports, registers
and bus formats are in the interface specification.

Matching
--------

Software compiles a LIKE pattern into segments (see the segment format in the
interface specification). The pattern is split at every ``%`` into literal
pieces, and empty pieces are dropped. A piece longer than 8 bytes is split
into a head segment and CHAIN segments of up to 8 bytes, the last one short.
``_`` becomes a WILD bit. If the pattern does not start with ``%`` the first
piece is the prefix (ANCHOR_S), and if it does not end with ``%`` the last
piece is the suffix (ANCHOR_E). A pattern without any ``%`` is a single piece
with both marks on its head. ``'%'`` and ``'%%'`` compile to one floating
segment of length 0, and ``''`` to one segment of length 0 with both marks.

For a valid row of ``n`` bytes, with ``P`` the length of the prefix piece and
``Q`` the length of the suffix piece (0 where there is none), the row
matches when all of the following hold.

1. For a pattern without ``%``: ``n`` equals REMAIN of segment 0 and the piece
   matches at offset 0. Nothing else is checked.
2. ``n >= P + Q``.
3. The prefix piece matches at offset 0.
4. The suffix piece matches at offset ``n - Q``.
5. The floating pieces are found in order, leftmost first. The search for the
   first starts at ``P``, and the search for each later one starts where the
   previous hit ends. A hit at ``h`` counts only if ``h + length <= n - Q``.

A piece matches at ``h`` when each of its segments matches at ``h`` plus 8
times its place in the piece. A segment matches at ``x`` when, for each of
its LEN bytes ``i``, WILD bit ``i`` is set or the row byte ``x + i`` equals
pattern byte ``i`` (after case folding with FOLD). No byte at or past ``n`` is
ever compared: a hit that would need one does not count. Leftmost-first search
of the floating pieces gives exactly SQL's result, because taking the earliest
end for each piece leaves the most room for the rest. A null row gives 0.

Example: ``'www.%.com'`` against ``www.com`` has ``P = 4``, ``Q = 4`` and
``n = 7``, so rule 2 fails and the row gives 0. ``'abcdefghij'`` against
``abcdefghxxij`` fails rule 1 because ``n`` is 12 and REMAIN is 10.

The lane
--------

Each lane works on one row at a time. A lane reads row descriptors ahead into
a queue of at least 16 entries, and the rows' half-lines, in row order, into a
ring of four half-lines. The lane's compare array tests one segment at
``COMPARE_OFFSETS`` consecutive byte offsets in a cycle, 32 in this plan. The
sequencer keeps the row's position and segment pointer.

* Segment step. In one cycle the lane compares the current segment at every
  offset of the current 32-byte window of the row, masks the offsets before the
  position and those whose hit would pass the row's limit, picks the leftmost
  hit and updates the position and segment pointer. With no hit the window
  moves 32 bytes on. The next compare starts where this one's hit ends, so the
  step is one cycle.
* Prefix and suffix checks test their piece at one offset, one segment a
  cycle.
* A floating piece with CHAIN segments tests each CHAIN segment, one a cycle,
  at every head hit in the window, 8 bytes further on each time, and keeps the
  leftmost hit that survives all of them. If none survives, the search goes on
  in the next window.
* Group test. The comparator array keeps a copy of the piece's second and
  third CHAIN segments once a chain test has reached the third. In a later
  window whose remaining starts all lie in its first 16 offsets (its first 8
  when a fourth CHAIN segment follows), column groups 1 and 2 take those
  copies while group 0 takes the first CHAIN segment. Columns 0 to 7 then test
  the head's three CHAIN segments at eight starts in one cycle, one more cycle
  covers starts 8 to 15, and any further CHAIN segment is tested one a cycle
  from the survivors.

A row's first window starts at the 8-byte word that holds its first byte. The
window moves 32 bytes on after a search, and one word for each CHAIN segment
tested, and the next piece carries on from where the last one left it. The
row load reads up to three half-lines of the ring, shifted by zero to three
words. A row of ``n`` bytes that starts ``o`` bytes into its word spans
``ceil((n + o) / 32)`` windows before any chain test moves the window.
Its distances (bytes left, the limit and the room left in the bank) are
counted from that word.

A row of ``n`` bytes and ``s`` segments settles in at most ``ceil(n / 32) + s +
1`` cycles. A row's cycles run from its first compare to its decision. The
next row's first window loads in the cycle of that decision when the ring
already holds the half-lines that the load reads, and otherwise in the cycle
after the last of them is written, or a cycle later when that one is a kept
early read (design review, L6). The fetcher reads two half-lines a cycle, and with the ring
full it reads the next half-line all the same, into the oldest slot, and keeps
it when that slot is freed in the next cycle. On the workload the next row's
half-lines are always in time. A row decided early leaves its unread
half-lines in the ring, so the row after it loads one to three cycles after
the decision, and a row decided without a window or a change of batch can add
more (up to six cycles in the runs of ``make settle-bound``). A pattern with
CHAIN segments spends one extra cycle for each CHAIN segment that it tests in a
window that holds a head hit. Once every head hit of a window has failed, the
search goes on in the next window, or the row ends there if the head no longer
fits.

On a row of up to 64 bytes a piece with ``c`` CHAIN segments has at most two
windows of starts, since its REMAIN is at least 9, and the bound leaves ``c +
4`` cycles for two windows. A first window that fails at CHAIN segment ``f``
takes ``1 + f`` cycles. With ``f`` of 2 or less the second window's ``1 + c``
fit. With ``f`` of 3 or more the copies are kept, and the second window holds
at most the first 15 starts (the first 7 with four or more CHAIN segments), so
its head and group test take at most three cycles, or ``c - 1`` with four or
more. '%Complaints about the food%' (three CHAIN segments) on 64-byte rows with
false hits at bytes 0 and 32 takes 4 cycles in the first window and 2 in the
second, 6 in all against a bound of 7. The group test uses only segments that
an earlier cycle has tested, so a bad segment is found exactly where the
one-a-cycle test would find it.

The listed miss against the requirement is a floating piece with CHAIN
segments and a false head hit in a row over 64 bytes. It takes at most ``w *
(1 + c) + s + 1`` cycles, for ``w`` windows searched and ``c`` CHAIN
segments. '%Complaints about the food in here%' (four CHAIN segments) on a
105-byte row with a false hit at byte 0 and the phrase at byte 64 takes 11
cycles against a bound of 10. ``'%aaaaaaaab%'`` against a 256-byte row of
``a`` takes 16 cycles, where the bound gives 11.

Offsets FIFO
------------

The offsets input walks two offset slots a cycle and turns them into rows,
which wait for the batch cutter in the offsets FIFO, one 256x128 SRAM. A word
holds three entries and their count. An entry is a row, or a chunk without
rows, and carries its own chunk flags and pattern slot, so a word can hold
rows of up to three chunks and the FIFO holds 768 rows whatever the chunk
sizes. The read-ahead registers, the cutter's queue and the input stage hold a
few more.

=======  ===================================================================
Bits     Field
=======  ===================================================================
32:0     entry 0, validity in bit 32 and length in bits 31:0
65:33    entry 1, as entry 0
98:66    entry 2, as entry 0
100:99   entries in the word, 1 to 3
107:101  entry 0 flags, slot in 107:104, no row in 103, chunk end in 102 and
         chunk start in 101
114:108  entry 1 flags, as entry 0
121:115  entry 2 flags, as entry 0
=======  ===================================================================

For example, the last row of chunk 5 and the first two rows of chunk 6 share
a word, with chunk end set on entry 0 and chunk start on entry 1. The input
stage writes a part-filled word only while the SRAM holds no word. Rows thus
reach the cutter once it has used the rows ahead of them, and while the values
stream holds the cutter back the SRAM fills with whole words.

Batches
-------

The batch cutter fills a lane's bank with whole lines of values, the rows
whose bytes they hold, and a close word. The last descriptor of a batch
carries the end flag and closes the batch in place of the close word, which
only a batch without descriptors needs, so a batch of 64 rows takes 64 cycles
of the descriptor channel and not 65. A batch holds at most 64 lines and at
most 128 row descriptors and never spans two chunks. Lane order is kept in a
queue for the collector. A line that holds bytes of two batches goes once to
both lanes when both lanes have an open bank, and again otherwise. A line is
kept in staging until no later batch can need it, so a line that is needed by
several batches (for example because many empty or null rows lie between two
short rows) is sent to each of them. Lines that hold only bytes of null rows
are not sent. When the last row of a chunk is null and its last line holds
nothing else, that line is dropped in the cycle of the row's descriptor.

A new batch goes to an idle lane, one with both banks free, if there is one,
and otherwise to a lane with a free bank. Among those the cutter takes the
lane whose last batch is the oldest. The lane of the batch that is still open
is never taken, and a lane that needs a new pattern is loaded once it is idle,
before a busy lane gets the batch. The choice is made a cycle ahead from the
bank credits and checked again as the batch opens.

We prefer an idle lane because the collector takes the bits in batch order. A
lane decides 64 rows of the sustained workload in about 150 cycles, so a short
batch that waits behind a long one on the same lane holds up the collector for
that long. Chunks of 65 rows show the effect. Each makes one batch of 64 rows
and one of a single row, and in strict rotation the long batches all fall on
lanes 0 and 2, which then take about 73 cycles for each chunk of 65 lines.

The rate does not yet hold where a run of 64-row chunks turns into a run of
chunks of four or five rows. A short chunk takes a whole bank, and a lane
works through its two banks in order. At the turn every lane is still
deciding a long batch, so the short chunks fill the other banks within about
20 cycles, and the cutter then waits for a lane to finish its long batch.
The collector takes one bit a cycle, which is the input's row rate, so it
never catches up on that lag, and its lane order queue of 16 batches fills
with short batches behind the long ones and holds the cutter too. In the
bench's chunk_turns case, runs of 768 to 1,279 rows that alternate between
64-row and 4-row chunks, each turn into short chunks after the first holds
the values for 76 cycles: in 44 of them the order queue is full, and in 20
no lane has a free bank. Values are taken at 62.2 bytes a cycle and rows
are answered at 61.9. This is a listed miss. A deeper queue alone does not
mend it: with 128 entries each such turn still holds the values for 40
cycles, 27 of them with no free bank. A mend needs a deeper queue and
either a bank that holds several short batches, which is a change to the
lane, or a batch that holds several chunks, with the collector told where
each chunk ends.

A row that does not fit in one bank continues in further batches to the same
lane, and the lane keeps its position and segment pointer. The lane keeps the
previous bank until the row has ended or the position is at least 128 bytes
into the new bank, because a suffix check or a CHAIN test can reach up to 128
bytes back. The window reads across the two banks.

A lane's match bits wait in its result buffer, two batches deep, until the
collector takes them, so a lane can finish a batch before the collector
reaches it. The collector takes bits from the lane whose batch is next in the
queue, packs them into words and ends each chunk with ``tlast``.

Segments by example
-------------------

The table shows the segments that software writes for a few patterns. The
pattern field is the PAT_HI and PAT_LO pair with byte 0 in the low bits. Bytes
past LEN are written as zero, and so is a byte under a WILD bit. In the flags
column S stands for ANCHOR_S, E for ANCHOR_E, C for CHAIN, F for FOLD and L
for LAST. Segments after the LAST one are not read.

===========================  ===  =========  =====================  ====  ===  ======  =====  ======  ============
Pattern                      Seg  Bytes      Pattern field          WILD  LEN  REMAIN  Flags  PARITY  Control word
===========================  ===  =========  =====================  ====  ===  ======  =====  ======  ============
``'%'``                      0    none       0x0000_0000_0000_0000  0x00  0    0       L      1       0x8100_0000
``''``                       0    none       0x0000_0000_0000_0000  0x00  0    0       S E L  1       0x8130_0000
``'abc%'``                   0    abc        0x0000_0000_0063_6261  0x00  3    3       S L    0       0x0110_3300
``'%xyz'``                   0    xyz        0x0000_0000_007A_7978  0x00  3    3       E L    0       0x0120_3300
``'www.%.com'``              0    www.       0x0000_0000_2E77_7777  0x00  4    8       S      1       0x8010_8400
\                            1    .com       0x0000_0000_6D6F_632E  0x00  4    4       E L    1       0x8120_4400
``'abcdefghij'``             0    abcdefgh   0x6867_6665_6463_6261  0x00  8    10      S E    0       0x0030_A800
\                            1    ij         0x0000_0000_0000_6A69  0x00  2    2       C L    0       0x0140_2200
``'%Customer%Complaints%'``  0    Customer   0x7265_6D6F_7473_7543  0x00  8    18      none   1       0x8001_2800
\                            1    Complain   0x6E69_616C_706D_6F43  0x00  8    10      none   0       0x0000_A800
\                            2    ts         0x0000_0000_0000_7374  0x00  2    2       C L    1       0x8140_2200
``'A_c%'`` folded            0    a, any, c  0x0000_0000_0063_0061  0x02  3    3       S F L  1       0x8190_3302
===========================  ===  =========  =====================  ====  ===  ======  =====  ======  ============

``'%'`` is one floating segment of length 0. It hits at the position, so every
valid row matches, the empty one included. ``''`` carries both marks, so rule
1 applies and only a valid row with ``n`` equal to REMAIN, which is 0,
matches. In ``'www.%.com'`` REMAIN of segment 0 is ``P + Q`` because there is
no floating piece. ``'abcdefghij'`` is one piece with both marks on its head
and a CHAIN segment, and a row matches only with ``n = 10``. In
``'%Customer%Complaints%'`` the second piece is longer than 8 bytes and is
split into ``Complain`` and a CHAIN segment ``ts``. The last row shows a
case-insensitive ``'A_c%'``, whose letters are stored in lower case and whose
``_`` becomes WILD bit 1 over a zero byte.

PARITY is chosen so that the 96 bits of the segment hold an even number of
ones. For ``'abc%'`` the bytes hold 10 ones (0x61, 0x62 and 0x63 have 3, 3 and
4) and the control word holds 6 below bit 31, which makes PARITY 0. The lane
checks the parity of segment 0 for every valid row and of each later segment
that it tests for the row. A row that meets a word with odd parity gives 0, and
the lane pulses ``stat_parity_error`` once for that row, which sets
STATUS.PARITY_ERR. A row decided before the lane tests a bad segment keeps its
bit.

The settle bound by example
---------------------------

The bound ``ceil(n / 32) + s + 1`` counts one cycle for each 32-byte window,
one for each segment and one more. On the sustained workload (64-byte rows
against ``'%needle%'``) that is ``2 + 1 + 1 = 4`` cycles a row. Each lane then
takes 16 bytes per cycle and the four lanes take the input's 64. A lane
settles such a row in 3 cycles when it starts on an 8-byte word, which
leaves room for the turns between batches. The rate holds on runs of chunks of at least four
rows, whichever rows are null, with the rows aligned or 8, 24 or 56 bytes into
a line (the bench's chunk_rate case), but not yet at the turn from a run of 64-row
chunks to a run of chunks of four or five rows (see Batches). A chunk of one to three
rows costs about three cycles whatever its size, so such chunks of 64-byte
rows run at about 24, 41 and 55 bytes a cycle.

The one case that exceeds the bound is a floating piece with CHAIN segments
and false head hits in several windows of a row over 64 bytes. Take ``'%Complaints%'``, which is
``Complain`` with the CHAIN segment ``ts`` (``s = 2``, ``c = 1``), against a
128-byte row that holds ``Complained`` at bytes 4, 36 and 68 and
``Complaints`` at byte 100.

=====  ==========  ===============================  ===================
Cycle  Window      Test                             Outcome
=====  ==========  ===============================  ===================
1      0 to 31     ``Complain`` at offsets 0 to 31  hit at 4
2      0 to 31     ``ts`` at 12                     fails, next window
3      32 to 63    ``Complain``                     hit at 36
4      32 to 63    ``ts`` at 44                     fails, next window
5      64 to 95    ``Complain``                     hit at 68
6      64 to 95    ``ts`` at 76                     fails, next window
7      96 to 127   ``Complain``                     hit at 100
8      96 to 127   ``ts`` at 108                    passes, row matches
=====  ==========  ===============================  ===================

The row takes 8 cycles, where the bound gives ``4 + 2 + 1 = 7``. Without the
three false hits it would take 5. Such rows slow
their lane but do not change a result, and the sustained workload has none.

We check the bound row by row with ``make settle-bound``. A probe bound into
each lane times every row from the cycle that loads its first window to its
decision, the count given above, and adds any cycle inside the row in which
the sequencer waits for ring data once every batch that holds the row's bytes
is closed in the lane. Waits for a batch that has not closed yet and for room
in the result buffer are left out. The cycles that the lane spends between
the decision before a row and the row's load are the cost of what came before
(a row decided without a window, a row decided early whose unread half-lines
held up the fetcher, or a change of batch), so they are not judged against
the row. The check counts apart, with their cause, the rows that exceed the
bound only once that gap is added. Every row of up to 64 bytes must keep the
bound, wherever it starts in its line and whatever the pattern. The bench runs the settle, settle_chain,
settle_random, settle_after, rate, patterns and random cases once each at full
rate (``+test=full_rate``) and checks every match bit as usual. Rows over 64
bytes and rows decided without a window are counted but not judged. The
settle_random case puts rows of 1 to 64 bytes at every offset of a line
against floating pieces with up to five CHAIN segments, dense with head hits
whose last CHAIN test fails. In the settle_after case a row of up to 64 bytes
follows a 136-byte row that is decided in its first window, at every offset of
a line, while that row's unread half-lines still fill the ring. The early read
brings the third half-line of such a row in the cycle after its load, when its
first step needs it, so no judged row waits inside the row there. Every case
passes with no row of up to 64 bytes over the bound.

Collector order and result buffering
------------------------------------

The batch cutter deals batches to the lanes as given under Batches and
writes one entry for each batch into the lane order queue: the lane, the
number of descriptors and whether the batch ends its chunk. A chunk without
rows gets an entry too. The collector works through the queue in order. For
each entry it takes that many bits from that lane, checks that the last one
carries ``res_last``, and packs them into words, the chunk's row 0 in bit 0. A
word leaves when it is full or when the chunk ends.

Each lane holds the match bits of two batches, 256 bits in all. A lane that
decides its batch before the collector reaches it therefore keeps going. The
sustained workload shows why this matters (Design review, R11). Batch 0 is
loaded into lane 0 in cycles 0 to 63 and decided one row every four cycles
from cycle 64 to 320. Batch 1 is loaded into lane 1 in cycles 64 to 127, and
lane 1 decides its first row at about cycle 132, while the collector is still
taking batch 0 from lane 0 until cycle 320. With a one-bit result register
lane 1 would stop from about cycle 136 to 320, and the lanes would end up
running one after another at a quarter of the rate. With the buffer, lane 1
holds about 48 bits by cycle 320, and the collector takes them at one bit per
cycle while lane 1 goes on deciding. The second batch of buffer lets a lane
start its next batch in its other bank before the collector has taken all bits
of the current one. A lane stops only when it is two whole batches ahead of
the collector, which happens when ``m_res_tready`` is held low.

On 64-byte rows the collector's one bit per cycle equals the input rate, and a
change of lane must not cost a cycle. The top's result pipe for each lane is a
two-entry skid buffer with a registered ``res_ready``. It holds the next
lane's first bits while the collector is still busy with the current lane.

Resets
------

The interface specification (Clocks and resets) gives what each reset clears
and what the ports do. This section gives the reasoning and the cases that
verification needs.

==============  ===============================  ============================  ======================
Case            ``rst_n`` alone                  ``presetn`` alone             Both
==============  ===============================  ============================  ======================
Clears          the whole ``clk`` side,          the APB side in ``pclk``      both sides
                registers and counters included
Keeps           pattern store contents           all ``clk`` registers and     pattern store contents
                                                 the traffic in flight
While held      stream ``tready`` and            ``pready`` low                both
                ``m_res_tvalid`` low, APB
                accesses end with ``pslverr``
After release   streams wait for CTRL.ENABLE,    next access waits for the     order of release free
                lanes reload their pattern       handshake, at most five
                                                 ``pclk`` cycles
Minimum length  30 ns                            30 ns                         30 ns each
==============  ===============================  ============================  ======================

Both clocks must run while a reset is held. ``s_offs_tready``,
``s_vals_tready`` and ``m_res_tvalid`` are gated by the asynchronously
asserted output of the ``clk`` reset synchronizer. No beat or word moves in
the cycle that ``rst_n`` falls. ``pready`` is gated in the same way by the
``presetn`` reset synchronizer, and an acknowledgment from the core does not
reach ``pready`` while the APB side sees the core in reset.

The minimum length of ``rst_n`` is set by the APB side, not by the core.

1. In ``clk`` the synchronizer output falls with ``rst_n`` and each core
   register takes the reset at the next edge, or the one after if the reset
   tree is still settling. Wide datapath registers have no reset, but their
   valid bits do, and the deepest pipeline (the five result stages) clears in
   that edge too. Two ``clk`` cycles (2.2 ns) are enough.
2. The APB side sees the core reset through a second reset synchronizer of
   ``rst_n``, which also asserts at once. Its output is asynchronous when it
   falls, so it passes a two-stage synchronizer in ``pclk`` before the state
   machine and the answer use it. The second stage falls at the second
   ``pclk`` edge after ``rst_n``, or at the third if the fall lands in the
   first stage's setup window, and from then on a plain answer is held back.
   The state machine acts at the next edge, within three ``pclk`` periods
   (30 ns) of the fall.
3. At that edge the APB side ends a pending access with ``pslverr`` and drops
   its request. The core's request synchronizer is held in reset meanwhile,
   and first samples again at the third ``clk`` edge after ``rst_n`` rises,
   which is at least two ``clk`` periods after the release. The request must
   be low by then.

So ``rst_n`` needs three ``pclk`` periods less two ``clk`` periods (27.8 ns),
and 30 ns (27 ``clk`` and 3 ``pclk`` periods) leaves two ``clk`` periods in
hand. ``presetn`` needs two ``pclk`` edges for the APB registers to take the
reset. The core does not have to see it, because the dropped request reaches
the core through the request synchronizer. The handshake returns to idle
within five ``pclk`` cycles after release: the ``presetn`` synchronizer
releases at the second or third edge, and the settle register and the two
synchronizers of the APB side fill in the next two. ``pready`` stays low until
then. The longest access is a PAT_CTRL write that starts in that window and
waits 16 ``clk`` cycles for a lane's pattern load: its request rises five
edges after its setup phase, its acknowledgment within 25 ns, and with each
synchronizer's extra cycle it ends 12 edges after the setup phase. With both resets each side clears as above, the handshake is idle on
both sides, and either may be released first.

Three outcomes at the edges of a core reset are free, because the clocks are
asynchronous.

* An access that the core answered just before ``rst_n`` falls either ends
  with ``pslverr`` or completes normally, within the time that the interface
  specification gives. The core's response registers have no reset, so such
  an access returns the core's answer.
* An access that starts in the first three ``pclk`` cycles after ``rst_n``
  rises either ends with ``pslverr`` and has no effect, or completes normally.
  A later one completes normally. The second stage of the APB side's
  synchronizer rises at the fourth ``pclk`` edge after ``rst_n`` rises, or at
  the fifth, and an access is refused if that stage is still low at the edge
  that first samples its ``penable``.
* A PAT_CTRL write that the core has already carried out when ``rst_n`` falls
  stays in the pattern store, although the access ends with ``pslverr``.
  Software rewrites a segment whose write ended with ``pslverr``.

Clocks and the clock window
---------------------------

``clk`` runs at 900 MHz (1,111 ps) and ``pclk`` at 100 MHz, asynchronous to
it. Both enter at the south edge.

=====  ===========  =============  ==========  ==========
Mode   ``scan_en``  ``test_mode``  ``clk``     ``pclk``
=====  ===========  =============  ==========  ==========
func   0            0              1,111 ps    10 ns
shift  1            1              10 ns       10 ns
=====  ===========  =============  ==========  ==========

Every register and SRAM clock pin in the block gets ``clk`` between 510 and
550 ps after the block's clock pin at SS. The numbers follow from the
specification's 595 ps cap and 100 ps skew with the 5% derates.

* Late, 550 ps becomes ``550 * 1.05 = 577.5`` ps, which is 17 ps inside the
  cap. The cap alone would allow 567 ps nominal.
* Early, 510 ps becomes ``510 * 0.95 = 484.5`` ps, and the skew at the derates
  is ``577.5 - 484.5 = 93`` ps. The floor may not drop below
  ``(577.5 - 100) / 0.95 = 503`` ps, and 510 leaves 7 ps.

====================================  =============  ======
Part of the tree                      Delay at SS    Spread
====================================  =============  ======
top's spine and padding to each pin   230 to 240 ps  10 ps
partition tree, pin to its registers  280 to 310 ps  30 ps
top's registers, local branches       510 to 550 ps  40 ps
all registers and SRAM clock pins     510 to 550 ps  40 ps
====================================  =============  ======

The built partitions came out a little off these figures: a lane's tree
reaches its registers 285 to 321 ps after its pin and the manager's 273 to
310 ps (route-8, flat at SS). With the derates, the skew across the lanes
alone is then about ``1.05 * (L + 4 + 321) - 0.95 * (L + 285) = 70 + 0.1 * L``
ps for lane pins at L ps, and every ps between the lanes' pins adds about
another. The top therefore puts the lanes' pins at 231 ps, trimmed to within
1.5 ps, and the manager's at 240 ps, which brings the manager's earliest
registers up to the lanes'. Its own registers land in 524 to 553 ps as the
flow measures them (the late arrival over the late derate, which at those
registers reads 12 to 14 ps above the early arrival over the early derate):
the lanes' latest registers reach about 583 ps with the late derate, so the
earliest may come no sooner than 483 ps with the early one, and at 553 ps the
top's latest stays below the lanes' latest. In route-8, with every pin at
235 ps and the top's registers at 510 to 550 ps, the skew read 113.3 ps.

The top's share is set by the farthest pin. Lane 0's clock pin is about 380 um
north of the clock port and about 416 um of wire from it, and a buffered
clock wire on M7 takes 33 to 39 ps per station at SS, so lane 0's station is
reached in about 165 ps before any padding.
The plan put every pin at 235 ps, which leaves room to pad the nearer pins
and to trim each pin after routing. A partition tree for a few thousand registers and
five or seven SRAMs takes about 300 ps in ASAP7 at SS, and we allow 30 ps of
spread for it. The sum gives the window. The top's registers sit in the
channels and in the band east of the manager, and their branches carry the
delay of a partition tree, as described below.

The top's tree
~~~~~~~~~~~~~~

Every partition's clock pin stands on the edge that faces a channel, 106 um
from the west edge of the die (the manager's at 108 um). Lane 3's pin is in
the channel between lanes 3 and 2, lane 2's and the manager's in the south
pipe channel, lane 1's in the north pipe channel and lane 0's in the channel
between lanes 1 and 0. One straight spine therefore passes all five pins, and
the top's tree is built from it. The tree builder only builds the last
stretch to the top's own registers.

* The spine runs from the clock port on the south edge (143.5 um from the
  west edge) along the south band to x = 106 um, and then north on M7 over
  the partitions. It has one station, an SLVT BUFx12, in each free band it
  crosses: the south band and the four channels. The spine's nets carry a
  rule of their own, triple spacing on M7, so that no bus wire runs on the
  tracks beside them. In route-6, without the
  rule, two distribution bus nets ran beside the spine over the manager and
  added 26 fF to that hop, which made the north lanes' pins 17 to 19 ps later
  than their estimate, with no padding left to trim. Stations stand 86 to 108 um
  apart, and each stage takes 33 to 39 ps at SS (an estimate from the kit's
  wire figures), so the stations are reached at about 27, 61, 96, 136 and
  165 ps.
* Each partition pin is driven by a padding chain of its own from the
  station in its channel. Every padding buffer stands in that channel,
  within 10 um of the pin, so no padding wire crosses a partition. The chain
  is grown at placement in LVT BUFx4 until the pin is within half a cell
  of its target, and then trimmed there (see below). Lane 0, whose station is the latest,
  gets the shortest chain (about 70 ps, 3 cells) and lane 3 the longest
  (about 175 ps, 6 cells).
* The top's registers are grouped by where they stand, and each group
  hangs on the pin net of the partition that it talks to most. Its paths
  then share the spine and that partition's padding chain, and differ only
  in the last stretch.

  =================  ===============================================  ===========  ==================
  Group              Registers                                        Count        Hangs on
  =================  ===============================================  ===========  ==================
  north pipes        north distribution pipe, result pipes 0 and 1,   about 580    lane 1's pin net
                     line and descriptor valid flags of lanes 0, 1
  south pipes        south distribution pipe, result pipes 2 and 3,   about 580    manager's pin net
                     valid flags of lanes 2, 3, core reset
                     synchronizer (fenced into this channel)
  east band          out stage, configuration synchronizer,           about 1,000  manager's pin net
                     counters
  APB side           core registers of the APB side that the placer   up to 40     lane 3's pin net
                     puts beside the APB registers in lane 3's
                     channel
  =================  ===============================================  ===========  ==================

  Each pipe channel is cut into three groups by x (west, middle and east
  thirds of the die), so that no tree runs the length of a channel. In a
  trial with one group a channel, the tree builder hung the few ungated
  registers at a channel's west end on leaf buffers up to 179 um away.

  A group's branch is a chain of delay buffers from the tap into the root of
  a tree that the tree builder builds over that group alone
  (``clock_tree_synthesis -clk_nets`` with the group's root net). The chain
  stands in the tap's channel, and it is grown at placement until the middle
  of the group's latencies (halfway between its earliest and latest
  register) reaches the middle of the top's window. The window bounds both
  ends, so a mean would say too little. The tree builder still spreads a
  group's leaves by up to 46 ps (route-8), so the ends of a leaf net (register
  clock pins or clock gates) that land more than 25 ps before the group's
  latest register get a short delay chain of their own, grown and trimmed
  like the others, and the group's chain is then trimmed again. The pipe groups' trees stay in their channels and span at
  most 76 um. The east band's chain
  runs east along the south pipe channel and then about 50 um north into the
  band. No top register hangs on a branch that leaves its own channel or
  band.
* At the top, each clock gate is copied until every copy drives at most 20
  registers within 20 um (by halving its registers along their longer side).
  A gate then drives its registers directly, as a leaf buffer does. The tree
  builder still builds a group's gates and its other registers as two
  branches and balances them coarsely, so the earlier branch gets delay
  buffers at its start, trimmed like a chain, until the two means agree. With the gates copied only by reach (50 um), the distribution
  pipes' gated line registers sat 80 to 120 ps later than the group's
  ungated registers (route-3).
* ``pclk`` has a tree of its own from its port, over the APB registers
  only. They stand in lane 3's channel, so the tree crosses lane 3 on M7 for
  about 90 um, which is far inside the cap.

The placement-time estimates leave a few ps of error on each long wire, and
the router then varied the trunks by 45 ps (217.5 to 263.0 ps in route-3). A
clock trim stage on the routed top therefore extracts the parasitics, reads
each pin's latency and each group's mean latency at SS, and swaps the
threshold voltage of the cells in each padding and delay chain until each
lands nearest its target: each pin's own target, the middle of the window
for each group, and the window's width less 4 ps before the group's latest
register for each padded end. An
LVT, RVT and SLVT cell of one size have the same footprint and pins, so the
swap moves no cell and changes no wire.

=====================  ======  ======  ======
BUFx4 stage, rising    LVT     RVT     SLVT
=====================  ======  ======  ======
SS                     24.8    32.4    21.1
FF                     14.3    16.6    13.4
=====================  ======  ======  ======

A chain is grown in LVT, the middle of the three, until it is within half a
cell of its target, and then trimmed at placement. Each LVT cell can then
still move 7.6 ps later or 3.7 ps earlier at SS, and the routed trim takes
what is left. Where a spine station drives only one pin's chain (lane 0's,
the last), the station is trimmed with that chain. The trim's reach is
small, a few cells of 4 to 8 ps, so it corrects routing error and cannot
make up a wrong structure. A swap moves FF by only
a quarter to a third of what it moves SS, so pins trimmed to agree at SS
keep most of a routing error at FF. The spine keeps every long wire common
to all pins, which leaves little routing error to trim, and the FF figures
are read by the flat timing at FF (hold) and printed by the trim stage.

The tree builder would put the SRAM clock pins on a separate macro tree, which
lands well before the registers. Their clock pins are therefore disconnected
before the tree is built and hung on the register tree afterwards, and they
fall in the same window. The top's sign-off counts only the top's registers,
and the window across all levels is measured by a flat script on the routed
design.

``pclk`` clocks only the APB side of the top, in lane 3's channel. Its tree
is short and must meet the same 595 ps cap and 100 ps skew, without a floor.

How the trees are built
~~~~~~~~~~~~~~~~~~~~~~~

Each level's tree is built by the tree builder after placement, with a few
steps of our own around it.

* Clock buffers and clock gates are LVT, and the flow swaps the RTL's x1
  clock gate for the x3 before the tree is built, since every gate drives a
  whole branch. With RVT buffers and x1 gates the manager's registers sat
  381.8 ps from its clock pin on average, and with LVT and x3 289.6 ps, inside
  the partition's 280 to 310 ps.
* A clock gate whose registers spread over more than 50 um is copied. Its
  registers are halved along their longer side, at the widest gap in the
  middle half, until each group spans 50 um at most, and each copy stands at
  its group's centre. One gate feeding a bank across the whole lane otherwise
  set the latency of every other branch, and with equal shares along one
  axis a copy of a window bank took two clumps 100 um apart, whose leaf then
  saw 109.5 ps of clock slew at TT (route-3). In the lane the tree builder
  clusters the gates, which it treats as macros, four at most within 20 um;
  its default clusters of up to 94 um gave the lane's gates their clock over
  a 75 ps range.
* SRAM clock pins are taken off the net before the tree is built. Each SRAM
  then gets a buffer of its own, driven from the net above the leaf of the
  nearest register, so that it lands with the registers rather than on a
  separate macro tree.
* A branch buffer that the tree builder leaves more than 12 um from the
  centre of the registers it drives is moved there, with any dummy load that
  the tree builder hung on its net. Left at their branch points, such
  buffers drove up to 50 um of wire to their registers, whose clock slew
  then reached 114 ps at TT, and in route-3 a dummy load had kept two such
  buffers in place.
* A register that the tree builder hangs on a branch net beside the leaf
  buffers, two levels ahead of its neighbours, moves to the nearest leaf
  below that branch.
* Spare flops that the tree builder clusters onto a leaf of their own are
  moved onto the free leaf of the nearest working flop, and the emptied
  branch is removed.
* In the lane a gate copy drives at most 64 registers, and the tree
  builder's own latency padding is taken out after the build. The builder
  pads every branch to its estimate of the latest gated branch, with chains
  of up to five delay buffers that reach the root of the ungated tree, so
  one late gate group delayed all 6,638 clock pins. On one placement a
  window bank's gate with 134 registers was 60 ps behind the rest, and the
  lane's registers sat 343.8 ps from its pin. With both changes, probes of
  the tree stage on two placements landed the mean at 302.0 and 302.1 ps
  with a spread of 23.4 and 24.5 ps (record clock-4).
* In a partition, every subtree that is wholly early, by more than 5 ps,
  against the latency that a tenth of the clock pins exceed gets LVT delay
  buffers (BUFx2 to BUFx4) at its root, in up to four passes, each measured
  and legalized. Clock gates get none in front. A trial on route-3's placed
  partitions took the lane's spread from 109.7 to 48.4 ps and the manager's
  from 93.5 to 48.0 ps once routed (28.9 and 21.4 ps on the placement
  estimate), for about 170 buffers in each.
* An entry buffer stands between a partition's clock pin and its tree's
  roots. Its size is chosen, with LVT delay buffers behind it if needed, to
  land the mean register latency at the window's middle, 295 ps, counted
  from the pin as the flat timing counts. Counted from the port, the SDC's
  driving cell and the manager's 89 um pin net had put the manager's
  registers 30 ps earlier than the landing saw.
* A delay buffer that overshoots in balancing is judged by the delay it
  added in place, and is made smaller or taken out only where that brings
  its subtree nearer the target.
* Routing moves the branches apart again (the gate tree's trunks carry 5 to
  30% more capacitance routed than on the estimate), so the clock trim stage
  extracts each routed partition and swaps the threshold voltage of the
  highest buffer of every subtree that is early or late by more than 5 ps
  against the median at SS, keeping FF within 15 ps, and then swaps the
  entry chain to land the mean. On route-4's routed partitions this took the
  spread from 43 to 23 ps in the lane and from 43 to 22 ps in the manager
  (record clock-3).
* A partition's branches are estimated on M5, where the router puts them,
  since the kit's default clock wire resistance is about three times that of
  M5. The top's clock and signal wires are estimated on M7, which carries
  them over the partitions.

The window is judged on the routed design by the flat script, not by these
estimates.

A clock gate's enable check has less time than a register's, by the delay of
the branch behind the gate. The lane's window and current segment registers
load on the segment step's own outcome, which arrives last in the cycle, so
they use plain enables. With clock gates there, the gates' enable checks
missed by 216 ps once the tree was built, and the step's worst path then
missed by 117 ps before repair.

Sizes and floorplan
-------------------

The figures in this section were estimated before the first synthesis. The
RTL was frozen at commit 3aa5fcb, and the die is fixed from that RTL's
measured cell areas, as the table at the end of the section shows. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

We size with 0.12 um² for each synthesized cell, with plain flops. The kit's
Liberty gives 0.044 um² for INVx1, 0.058 for NAND2xp5 and NOR2xp33, 0.087 for
AOI22xp5, 0.131 for XOR2xp5 and AO22x1, and 0.29 for DFFHQNx1. With about one
cell in six a flop, that averages 0.115 to 0.12. The scan flop SDFHx1 is
0.36 um². The scan swap later adds about 0.07 um² for each flop, some 8% in a
lane. Taps add about 2%.

=========  ======  ================================
Level      Cells   Cell area with taps (um²)
=========  ======  ================================
lane       24,000  2,938
manager    18,000  2,203
top        9,000   1,102 (without the partitions)
=========  ======  ================================

The macro sizes are those of the kit's LEF views. Each macro has a 2 um halo.

===================  =============  ===============  ====  =======
Macro                Size (um)      With halo (um)   Lane  Manager
===================  =============  ===============  ====  =======
fakeram7_64x256      33.25 x 46.8   37.25 x 50.8     4     4
fakeram7_256x32      8.36 x 42.0    12.36 x 46.0     1     1
fakeram_256x64       16.72 x 42.0   20.72 x 46.0           1
fakeram_256x128      16.72 x 84.0   20.72 x 88.0           1
===================  =============  ===============  ====  =======

The macros take 6,576 um² in a lane (8,138 with halos) and 8,682 um² in the
manager (10,914 with halos). Utilization in this plan is the cell area with
taps over the core area less the macros and their halos. We take a partition's
outline as its core, since the edge rows lose under 2%. The core area is then
the cell area over the utilization plus the macros with halos.

=======  ==================  ============  ================  ================
Level    Core area (um²)     Outline (um)  Utilization       With macros
=======  ==================  ============  ================  ================
lane     2,938 / 0.46        221 x 66      45.6%             65.2%
         + 8,138 = 14,524
manager  2,203 / 0.52        146 x 104     51.6%             71.7%
         + 10,914 = 15,151
=======  ==================  ============  ================  ================

Sign-off reports the figure with the macros counted, that is cell area plus
macro area over the outline.

The die is a 2:1 rectangle standing upright, 225 um by 450 um. The top can
cross a partition only on M7, which is vertical, and a channel of at most
12 um cannot carry the 555 wires of the distribution bus sideways. The bus
therefore runs north and south, and the long west and east edges carry the
stream pins. A lane spans the die's width less 2 um at each side, 221 um,
which makes it 66 um tall.

========================================  ===========  ===============
Band, north to south                      Height (um)  From south (um)
========================================  ===========  ===============
margin                                    2            448 to 450
``u_lane0``                               66           382 to 448
channel, lane 0 pins                      12           370 to 382
``u_lane1``                               66           304 to 370
channel, north pipe and lane 1 pins       12           292 to 304
``u_manager`` and the out stage           104          188 to 292
channel, south pipe and lane 2 pins       12           176 to 188
``u_lane2`` (MX)                          66           110 to 176
channel, lane 3 pins                      12           98 to 110
``u_lane3`` (MX)                          66           32 to 98
APB registers, counters, clock entry      32           0 to 32
========================================  ===========  ===============

Each channel is 12 um wide. One copy of the distribution pipe is about 555
flops, some 200 um² with its buffers, and the 2,650 um² of a channel holds it
at about 20%. The top's cells take about 4% of the 27,700 um² outside the
partitions, and 74% of the die with the partitions counted.

In a lane the four batch buffers stand in two pairs along the long edge away
from the pins. Each pair holds the same half line of both banks (bytes 0 to
31, then bytes 32 to 63), and the pair's pin channel carries one write bus and
the bank select of the read data. Every SRAM has its pins on its west edge, so
in a pair the MY macro stands on the west and the R0 macro on the east, and
their pins face one shared channel, where the logic that serves them is
placed. The channel is about 24 um wide, because 512 nets (the write bus and
the selected read data) run through it toward the pin edge, which takes about
21 um of M3 and M5 tracks at half use. The descriptor SRAM ends the row. The
macros with halos and the two channels take 201 um of the width and 51 um of
the height, which leaves a logic band of 15 um along the pin edge and 20 um of
logic beside the macros. Lanes 2 and 3 are mirrored about the x axis and face
the manager with their pins too.

The manager band must be at least 95 um tall because the offsets FIFO SRAM is
84 um tall. At 52% the manager is only about 146 um wide, which cannot hold
the four staging SRAMs in one row (189 um with two pin channels and halos,
before the FIFO and the pattern store). The staging therefore stands as two
pairs stacked, 94.5 um wide and 101.6 um tall with halos, and the band is
104 um tall. The north pair holds bytes 32 to 63 of both banks and the south
pair bytes 0 to 31. The FIFO (MY) and the pattern store column (256x64 above
256x32, R0) form a third pair west of the staging, around a pin channel of
12 um, since they have far fewer pins. The macros then take 144 of the 146 um,
and most of the manager's logic sits in its two pin channels and above and
below the FIFO and the pattern store. The first floorplan must show that this
routes at 52%. The manager sits 5 um in from the west edge to give the top
room for the port buffers. East of it, 72 um of the band belong to the top and
hold the out stage and the clock trunk's buffers on their way north.

Each copy of the distribution pipe, with the inverters and buffers at its
flops' pins and the result pipes of the same two lanes, is fenced into the
channel beside the manager for global placement. Left free, both copies
spread around the manager and over the free band east of it, and their
buses then ran along the channels and over the partitions, where only M7 is
open to the top. The fences are removed after global placement, because the
legalizer's checks stop on them, and the cells are in their channels by
then. The top is placed without the routability mode, which inflated its
cells by 43% and diverged with the fences.

The APB side's request registers stand beside the core's configuration
registers, up to 190 um from their pins, and the hold repair's estimate of
those long wires left one input 3.6 ps short at FF once routed (route-6).
The top therefore repairs hold with a margin of 20 ps, where the partitions
use 8 ps. In route-6's routed top only 66 endpoints held less than 20 ps at
FF. Fencing these registers into lane 3's channel instead pulled the
configuration logic after them into the south pipe channel and raised the
global route's overflow from 53 to 624.

A lane's view leaves about 1 um at each end of its rows open on every layer,
which with the core margin makes a strip 3.24 um wide from each die edge
beside every lane. The top closes these strips below M7, because the router
otherwise took some of the pipes' nets down them on M3 and back along the
next channel, up to 360 um round. The top's global route uses the router's
3D mode, which assigns layers as it routes and so keeps the crossings on M7.
A few dozen pipe nets near the lanes' ends still find their M7 column only
along a channel, up to 300 um round, where the tree stage sized their drivers
for a straight wire. So the top repairs slew and hold again on the global
routes, and routes the changed nets again in the same mode.

Pins are placed on alternate tracks, 0.096 um apart on M4 and M5 (pitch
0.048 um in the technology LEF). The stream pins must face the manager,
because nothing in the top can run sideways over a lane.
The six handshake pins of the two streams stand together at the south end
of the west edge, beside the south pipe channel, which brings the core reset
to the two ready gates. With ``s_vals_tready`` in the middle of the edge,
its gate's reset input ran 23 um along the 3 um strip between the die edge
and the manager, among the data pins' buffers, and the router left two
violations against the manager there (route-6).

=================  ===========================================  ====  =====  ======  ======
Edge               Ports                                        Pins  Layer  Needed  Length
=================  ===========================================  ====  =====  ======  ======
die, west          ``s_offs_*``, ``s_vals_*``                   730   M4     70 um   104 um
die, east          ``m_res_*``                                  75    M4     7 um    104 um
die, south         ``apb_*``, clocks, resets, scan              133   M5     13 um   225 um
lane, pin edge     ``dist_*`` 549, ``res_*`` 5, ``stat_*`` 3,   569   M5     55 um   221 um
                   clock, reset and scan 12
manager, north     line data 511:256, lane masks, pattern       309   M5     30 um   146 um
                   flag, descriptor channel, results of lanes
                   0, 1
manager, south     line data 255:0, results of lanes 2, 3,      396   M5     38 um   146 um
                   ``cfg_*``, ``stat_*``, clock, reset, scan
manager, west      stream ports                                 730   M4     70 um   104 um
manager, east      ``bitmap_*``                                 75    M4     7 um    104 um
=================  ===========================================  ====  =====  ======  ======

Every edge fits, the tightest being the west edges at 67%. Each half of the
line leaves the manager on the side of the SRAM pair that holds it, the high
half north and the low half south. The low half's pins stand at the lanes'
own pitch and x, and the high half's as far east as the north edge allows,
about 50 um short of the lanes' pins, so the bus runs almost straight across
the channels. Each pipe copy takes the half of the line that leaves from its
own side of the manager directly and the other half over the manager on M7.
The first top placement, with the high half on the south edge and the low
half on the north, had the bus shift up to 95 um sideways in each channel
and left the global route over 188,000 wires short.
The ``cfg_*`` and ``stat_*`` wires reach the manager's south edge from the
south band over lanes 3 and 2 on M7.

==================================  ================  ====================
Figure                              Estimate          At RTL freeze
==================================  ================  ====================
lane cells                          24,000            28,668
lane cell area                      2,938 um²         4,163.5 um²
lane outline                        221 x 66 um       225.072 x 78.030 um
manager cells                       18,000            19,986
manager cell area                   2,203 um²         2,742.4 um²
manager outline                     146 x 104 um      165.942 x 99.900 um
top's cells                         9,000             6,448
top's cell area                     1,102 um²         991.9 um²
die                                 225 x 450 um      229.392 x 458.730 um
die area                            101,250 um²       105,229 um²
==================================  ================  ====================

The freeze column is Yosys's synthesis of the frozen RTL and the floorplan
stage that sizes every level from it. Cells average 0.145 um² rather than
0.12, because the lane's compare array and window use wide AND-OR cells and
synthesis maps for delay. ``COMPARE_OFFSETS`` stays at 32: a quick synthesis
at 24 gave 23,749 lane cells, nearer the estimate, but 24 offsets a cycle
cannot keep the settle bound of ``ceil(n / 32)`` windows, and 40 gave 25,971.

The die follows from the utilizations in four steps, and the floorplan stage
makes the same sums from the synthesized netlist each time it runs.

1. A lane is 225.072 um wide, the top's core width, with a core 222.912 um
   wide inside a margin of 1.08 um. Its core area is the cell area with
   taps over 46%, plus what the macros and their halos keep out of the
   rows: (4,163.5 + 89.4) / 0.46 + 7,666.7 = 16,912 um². That is 75.870 um
   of core, a whole number of rows, and 78.030 um with the margins.
2. The manager is 99.900 um tall, which its two stacked staging SRAM pairs
   with halos need, and its width follows in the same way:
   (2,742.4 + 90.3) / 0.52 + 10,560.6 = 16,008 um² of core, 163.782 um
   wide, and 165.942 um with the margins.
3. The stack from north to south is four lanes (312.12 um), the manager's
   band (99.90 um), four channels of 8.37 um (33.48 um) and the APB band,
   inside a core margin of 2.16 um on each side.
4. The die is a 2:1 rectangle whose width is the lanes' width plus the two
   margins, 229.392 um, so it is 458.730 um tall, and the APB band takes
   the 8.91 um that is left (at least 8 um, for the APB registers and the
   clock entry).

The die area at RTL freeze is therefore 229.392 x 458.730 um, 105,229 um².
Sign-off's utilization, with the macros counted, is 63.5% in a lane and 71.4%
in the manager at synthesis.

The outlines stay at these figures after the freeze, since the die area is a
limit. The settle mend (first window at the row's first word, group test)
brought the lane's synthesis to 4,337.5 um² (30,076 cells), which by the sum
of step 1 fills the frozen core to (4,337.5 + 89.4) / 9,245.6 = 47.9%, and
the floorplan stage, which counts the halos a little differently, reports
46.7% before taps. The plan's band of two points around 46% holds. Keeping
46% would take a lane core 77.76 um tall, a die of 17,988 um² against the
limit of 17,563, and an APB band of 1.35 um against its 8 um.

Latency and port budgets
------------------------

A bitmap word must leave at most six cycles after the lane decision that
completes it, with ``m_res_tready`` high and no earlier batch in the
collector's way. It passes five registers, which leaves one cycle in hand
(Design review, R14).

=====  ==================================  =======
Stage  Register                            Level
=====  ==================================  =======
1      lane result register                lane
2      result pipe                         top
3      collector word register             manager
4      manager output register             manager
5      east output register                top
=====  ==================================  =======

Port budgets count from the mean clock arrival at the registers, which the
clock window keeps within 20 ps of each register on a port path. The time
inside is what is left of the 1,111 ps cycle after the outside budget and the
30 ps setup uncertainty, and it includes the capturing register's setup.

=======================================  =======  =======  ====================================
Port                                     Outside  Inside   Path inside
=======================================  =======  =======  ====================================
``s_offs_*`` and ``s_vals_*`` inputs     400 ps   681 ps   pin to the manager's input register
``s_offs_tready`` and ``s_vals_tready``  400 ps   681 ps   manager's flop through the reset
                                                           gate to the pin
``m_res_*`` outputs                      560 ps   521 ps   east output register to the pin
``m_res_tready``                         560 ps   521 ps   pin to the out stage's skid
``apb_*``                                4 ns     5.97 ns  ``pclk`` registers (10 ns period)
=======================================  =======  =======  ====================================

Between the levels each bus goes through a register in the top, and each side
of a partition boundary gets a budget from the other side's register.

====================================================  =======  ===========
Partition port                                        Outside  Left inside
====================================================  =======  ===========
lane inputs, ``dist_*`` and ``res_ready``             300 ps   781 ps
lane outputs, ``res_*`` and ``stat_*``                300 ps   781 ps
manager buses, ``dist_*``, ``res_*``, ``bitmap_*``    300 ps   781 ps
manager configuration, ``cfg_*`` and ``stat_*``       300 ps   781 ps
manager stream inputs and ``tready``                  450 ps   631 ps
====================================================  =======  ===========

300 ps covers the top's longest hop, from the north pipe register over lane 1
to lane 0's pins, about 100 um of M7 with one repeater (about 150 ps at SS),
with room for the real skew between the two registers, which flat timing sees.
The manager's stream budget is the block's 400 ps plus 50 ps for the top's
port buffer and the 5 um to the manager. All of these ports are registered
right behind the pin.

Power grid
----------

The partitions route and strap up to M6 and have their supply pins on their M6
straps. The top routes to M7 and joins the partitions with M7 straps that
cross their M6 straps. The chip is assumed to feed the top's M7 straps from M8
straps, and each crossing of an M8 and an M7 strap of one net is a feed point
of the top. The specification allows a static drop of 3% per rail at SS
(18.9 mV of 0.63 V) with 3 mW for each SRAM. Because the drops of the levels
add, it is shared as 1.0% (6.3 mV) inside a partition and 2.0% (12.6 mV) at
the top.

=======  ==========  ==========  ===============  =============================
Layer    Direction   Width (um)  Pitch, per net   Where
=======  ==========  ==========  ===============  =============================
M1, M2   horizontal  0.018       0.54 um          rails on all rows
M5       vertical    0.12        4.32 um          partitions, top's areas
M6       horizontal  0.288       8.64 um          partitions, top's areas
M7       vertical    0.544       20 um            top, across the whole die
M8       horizontal  1.6         30 um            chip, assumed
=======  ==========  ==========  ===============  =============================

We expect about 25 mW in a lane (15 mW of it in its five SRAMs), 28 mW in the
manager (21 mW in seven) and 5 mW in the top, about 133 mW in all. That is
about 2.9 uA/um² at 0.63 V in the partitions. A
strap with a resistance of ``r`` per um that collects the current ``J`` of a
stripe ``p`` wide, between feeds ``L`` apart, drops ``J * p * r * L² / 8`` at
its middle. The sheet resistances are those of the kit's RC settings, 0.46,
0.38 and 0.40 ohm a square for M5, M6 and M7.

=======================================  ===============================
Part of the path                         Estimated drop
=======================================  ===============================
rails between M5 straps                  0.1 mV
M5 between M6 straps                     0.45 mV
M6 between M7 straps, 20 um apart        1.65 mV
vias from M7 down to M1                  about 0.9 mV
partition in all                         about 3.1 mV (0.49%, budget 1.0%)
M7 between M8 straps, 30 um apart        4.8 mV
V7 at a feed point, 1.7 mA               about 1.2 mV
top in all                               about 6.0 mV (0.95%, budget 2.0%)
=======================================  ===============================

The M7 pitch ties the two budgets together. With M7 straps 40 um apart the M6
span alone would drop 6.6 mV, more than the partition's whole share. For the
same reason each partition's drop is run with its feed points at the top's M7
crossings, where the top places it, and not along its whole M6 pins (Design
review, R17). At 20 um the M7 straps take about 6% of the M7 tracks, which
leaves room for the buses that cross the partitions, and the sparse M5 and M6
straps leave the wire-bound lanes their routing. About half of each budget is
left for the uneven current around the SRAMs and for the power estimate, which
the sustained workload's activity replaces. The SRAMs' supply pins are M4
stripes across each macro, and the M5 straps that pass over a macro join them
at every crossing.

The top's drop run has 12 M7 straps of each net across the die and 15 M8
straps along it, which gives 180 feed points for each net. A lane is fed at
108 points on VDD and 99 on VSS, and the manager at 96 on each, where the top's
M7 straps cross their M6 straps. ``scripts/feed_points.tcl`` writes these
points from the top's grid into the sign-off configurations.

The first routed manager dropped 2.12% on VDD and 1.75% on VSS at its pattern
control SRAM, over twice the partition's 1.0%, so the estimate above misses
what the SRAMs draw through the few straps above them. An SRAM under 20 um
wide has only two or three core straps of each net across it, so these SRAMs
now get M5 straps of their own at a quarter of the core pitch (1.08 um). The
manager's drop fell to 1.16% on VDD and 1.22% on VSS, still over its share,
at the same SRAM.

The rest of that drop was in the M6 straps. The control SRAM lies between the
top's feed columns at x = 138.6 and 158.6 um, and its 8.8 mA in the sign-off
run (5.55 mW, its Liberty power and the 3 mW of the specification) reach it
only along the five M6 straps of each net that cross it, 6.6 mA of them from
the column 1.5 um west of it. Those 0.288 um straps (1.32 ohm per um) dropped
4.0 mV before the SRAM's first M5 strap and 6.6 of the 7.3 mV by its middle,
while M5, the vias and the SRAM's M4 bars took 0.7 mV. The byte SRAM of the
pattern store read 1.02% on VDD for the same reason. A wide SRAM spans a feed
column, so its current comes down into the M6 straps right above it.

Over each SRAM under 20 um and its halo we therefore lay a 0.544 um M6 side
strap beside every M6 strap, on the side away from the other net, and carry
the SRAM's M5 straps on over the halo, so that they join the side straps and
the supply straps at every crossing. The side straps are not supply pins, so
the manager's pins and its feed points do not change. On a trial build of the
manager the drop fell to 0.77% on VDD and 0.82% on VSS (4.86 and 5.18 mV),
still at the control SRAM. The lane keeps its grid, since it is within its
share.

The top's drop has two parts. Each partition draws its current (34.1 mW a
lane, 46.4 mW the manager, from their own sign-off runs) at the crossings of
its M6 straps with the top's M7 straps, and the top's own cells draw from
their rails. ``scripts/top_drop.tcl`` loads the top's grid in that way and
solves it, and reads about 10 mV (1.6%) at the crossings on both nets. The
sign-off command's drop check instead hangs each partition's whole current
on one node at its centre, tied to its M6 straps at the centre's x, so the
current runs a few um along the partition's M6 straps before it reaches an
M7 strap, and that check reads 53 to 58 mV at the partitions' nodes whatever
the grid. Its figure for the top is therefore not used for the drop shares,
and it stays open as a fault of the check.

The rows of each channel next to a partition must reach the grid's vias too.
The grid generator keeps the core grid out of a halo around each partition
and trims each M5 strap back to its last M6 strap, which leaves the rail of
the first channel row north of the manager, 1.06 um from it, with no via for
90 um and its cells 55 to 74 mV down. Straps kept at full length to 0.5 um
from the partitions fixed the rail, but they also stand in front of the
partitions' M5 pins, and on the full build's partitions the top's detailed
routing then stalled at 49 violations. The grid stage therefore keeps cells
off such rails instead: each stretch of a row whose rail runs more than
40 um without a via up to the M5 straps gets a placement blockage, which at
the top takes the first row on each side of the manager over most of its
width.

Scan
----

The design is fully scanned. After synthesis all flops are swapped for the
scan flop SDFHx1, except the flops of the two reset synchronizers, which need
an asynchronous reset that no ASAP7 scan flop has. Chains are kept within one
clock domain, and no lockup latches are needed. Shift runs at 100 MHz on both
clocks with ``scan_en`` and ``test_mode`` at 1.

=========================  =============  ========
Scan ports                 Level          Domain
=========================  =============  ========
``scan_in/scan_out[3:0]``  ``u_lane0``    ``clk``
``[7:4]``                  ``u_lane1``    ``clk``
``[11:8]``                 ``u_lane2``    ``clk``
``[15:12]``                ``u_lane3``    ``clk``
``[19:16]``                ``u_manager``  ``clk``
``[21:20]``                top            ``clk``
``[22]``                   top            ``pclk``
=========================  =============  ========

That makes 23 chains, four in each partition and three in the top. The
partitions declare their scan ports in the RTL, so that their LEF and RTL
agree. The chains are stitched by location after global placement, and
stitched again after the tree is built, this time in clock leaf order, so
that most neighbours on a chain share a leaf buffer and their shift paths
need no hold buffers. No chain ends
on a synchronizer's first stage, because that flop samples an asynchronous
input in capture and the crossing check fails a chain that takes it straight
to a scan output. Clock gates are the kit's ICG cell behind
``pme_clock_gate``, with ``scan_en`` on its test enable, which lets the gated
registers shift. SDFHx1 has only an inverted output. A chain can therefore
invert between stages, and the scan netlist gives each chain's polarity.

Threshold voltages
------------------

Synthesis maps every flop to RVT and takes logic from all three flavours,
RVT first, and repair picks among them. The specification allows 32% SLVT.
The lane's segment step passes at the tree stage but misses by about 77 ps
once routed, and the routed lane takes no repair that adds or moves cells,
because the route of new cells in its dense rows does not converge (route-5).
The lane's routed ECO therefore moves every cell on a setup path with less
than 5 ps of slack at SS one flavour faster (RVT to LVT, LVT to SLVT), flops
included, in rounds on the extracted design. The flavours of a cell share
outline, pins and pin shapes, so no wire changes. A cell that the swaps leave
on a hold path under zero goes back one step. On route-10's lane this took
3,474 cells, and the lane's setup from -76.7 to +4.9 ps (record eco-4).

The manager's routed ECO does the same with 15 ps to keep at every path end,
and 60 ps at the enables of the values staging's clock gates. Those gates
take ``s_vals_tvalid`` and are clocked about 145 ps ahead of the port's
reference register. The manager's budget gives that input 440 ps, but the
top's port buffer and its wire and the derates of flat timing add about
45 ps, which the block alone cannot see (record eco-5).

Spare cells
-----------

Each partition carries spare groups of 22 cells: 4 INVx1, 3 NAND2xp5,
3 NOR2xp33, 2 AOI21xp5, 2 OAI21xp5, 2 AOI22xp5, 2 XOR2xp5, 2 XNOR2xp5 and
2 SDFHx1. Their inputs are tied. The gates cover what the respin needs, adder
bits and an inversion. The spare flops hang on existing clock leaves and sit
in the scan chains. A flop taken into use is then clocked and tested without
new clock wiring.

The groups stand on a grid with at most 28 um between neighbours, which keeps
all cells within 20 um of a group (half the diagonal of a 28 um square is
19.8 um). A grid point on a macro moves to the macro's edge.

===================  =====  ======  ===========  ==================
Partition            Grid   Groups  Spare cells  Share of instances
===================  =====  ======  ===========  ==================
lane, 221 x 66 um    8 x 3  24      528          2.2%
manager, 146 x 104   6 x 4  24      528          2.9%
===================  =====  ======  ===========  ==================

The top's logic changes in no planned respin and has no spare groups.

Respin
------

The second stepping changes the lane only, in two ways. Each uses at most 30
spare gates and new metal, with no instance added, moved or resized. All
layers through M1 must XOR clean against the base GDS.

* Early exit. The sequencer gives up on a row once the position passes ``n``
  minus REMAIN of the current segment, in place of ``n`` minus its LEN. Only
  the done term of the segment step changes.
* NOT LIKE. NOT, bit 25 of segment 0's control word, inverts the match bit of
  a valid row. Null rows, long rows and rows with a parity error stay 0.

Changes this small are possible only if the base lane already holds, as
working logic, each flop and net that they connect to, since synthesis removes
whatever nothing reads. The parity check makes sure of that. It reads all bits
of each segment word that a row uses, REMAIN and NOT included. All 96 flops of
each segment copy stay, the current segment's REMAIN reaches the sequencer as
a real net, and segment 0's NOT flop has a reader. The done term is built for
the swap. Its operand path is already as wide as REMAIN and carries working
logic in the base. Replacing LEN by REMAIN then changes a few gates and adds
no adder stage. The term keeps enough slack at SS for the added gates.
NOT LIKE's XOR sits between the row's decision and the three registers that
take it, so the lane's routed ECO keeps 90 ps of setup slack at those
registers (the RVT XOR2xp5 cost 72 ps in record respin-4) and makes the free
spare XOR and XNOR gates SLVT. No cell
is kept by attribute alone, and no software switch selects the new behaviour.

Each change is a script on the routed lane database, with its RTL change kept
as a patch that make applies to a copy. The changed lane is proved equivalent
to the patched RTL and signed off again with the same limits. The manager does
not change, and its base sign-off stands for both revisions.

Verification
------------

The reference model (``model/``) compiles LIKE text into segments, matches
rows by the lane's algorithm and packs the streams and bitmaps. Its check
compares the matcher with SQLite's LIKE on random cases and on the review's
boundary cases, and ``model/gen_cases.py`` writes the testbench's cases into
``tests/cases``.

The testbench (``tb/pme_tb.sv``) drives ``pme_top`` at its ports only. It loads
the pattern slots of a case over APB, sends both streams with random gaps,
writes ``CTRL.SLOT`` before the first offsets beat of each chunk and compares
every result word with the case's words in order. Its own scoreboard checks
the words, ``tlast`` and ``tkeep`` of each chunk from the offsets, and that
unused bits and the bits of null rows are 0. After each pass it compares the
counters with the case and reads ``STATUS``. Assertions at every edge check
that no handshake completes while its reset is asserted, that a stalled result
word holds, that nothing is accepted while ``CTRL.ENABLE`` is 0 and that APB
outputs are known when ``pready`` is high.

The result latency cannot be seen at the ports, and sign-off's runs of the
testbench take no reference into the design. ``scripts/latency_check.sh``
therefore builds the same testbench with the probes of ``tb/pme_latency.svh``
and runs every run of the table below on the RTL. The probes follow each
match bit from the lane's decision through the lane's and the manager's
result ports to ``m_res``, and hold every word whose path met no
back-pressure (``m_res_tready`` low, or an earlier row or word in the
collector's way) to six cycles, and each stage to its registers. A run fails
if no word was held to the limit. The workload run also fails if a values
beat waits inside its chunk.

=================  ==============================================================
Run                What it does
=================  ==============================================================
basic, patterns,   one checked pass over the case of that name, with random gaps
long, sparse,      on both streams and on ``m_res_tready``. Basic then
random             rewrites a slot that every lane holds, three times, and
                   checks that each lane loads it again. Last it holds the
                   values back while chunks of 1, 2, 4 and 7 rows fill the
                   offsets FIFO, which must take 768 rows of each size, and
                   as many of one chunk of 2,000 rows, before the values follow
backpressure       ``m_res_tready`` low for long stretches, and the two streams
                   at very different rates
workload           64-byte rows against one floating segment, aligned and then
                   8 bytes into a line, streams and result port always ready;
                   prints ``FIGURE values_bytes_per_cycle`` and fails below
                   64 bytes per cycle. The same rows follow with every
                   second, every fourth and one in ten null, six chunks each,
                   after a lead-in chunk in which the offsets are held back
                   until the values stall, so that the staging starts full.
                   After the lead-in no values beat may wait. The chunk_rate
                   case follows in the same way, in parts: chunks of 512 rows
                   aligned and 8, 24 and 56 bytes into a line, chunks of 65,
                   68 and 72 rows, 64 and 4 rows in turn, 4, 4, 4 and 65 rows
                   in turn, an 8-byte row before 64 rows, and chunks of 4 to
                   16 rows that end on a null row off the line grid. Over the
                   second half of each part the staging must free a line
                   every cycle and the result words must answer a row every
                   cycle or faster. The run prints the figure of all parts
                   together, with the turns between them, and ``make
                   chunk-turns`` judges it: the staging must free a line
                   every cycle there too (a listed miss, see Batches)
workload on rate   the workload run on 64-byte rows against ``'%ab%e%'``, 24
                   bytes into a line, each of which takes a lane all four of
                   its cycles. A row starts on the half-line where the one
                   before it ended, so the lane keeps up only by sharing it.
                   Then ``'%Complaints%'`` on 64-byte rows with ``Complained``
                   at bytes 4 and 36, and on the example row of the settle
                   bound. The result words, timed over whole rounds of the
                   four lanes, must show 4 and 8 cycles a row in each lane,
                   within 1%, against bounds of 5 and 7. Then the settle_chain case: 64-byte
                   rows 8, 24 and 31 bytes into a line and on the grid, with
                   one to four CHAIN segments and false hits in both
                   windows, each chunk within its own bound
reset_core,        each reset alone and both together, at the minimum length,
reset_apb,         in mid-traffic and from a random start, with an access in the
reset_both         first cycle after each reset ends and the case run again
reset_cdc          each reset swept across an APB access one ``clk`` period
                   plus 13 ps at a time, then ``rst_n`` alone at 80 phases of
                   ``pclk`` in back-to-back accesses, a few picoseconds before
                   each edge, just after it and in mid-cycle. ``pready``,
                   ``prdata`` and ``pslverr`` may change only just after a
                   ``pclk`` edge, and no access may act after the release
=================  ==============================================================

Where an outcome at the edges of a core reset is free (Resets), the
testbench accepts either, but the registers must then agree with the outcome
it saw.

Sign-off is the installed ``signoff`` command, configured for each hardened
partition and for the top, with the targets in the locked limits files, and
for the respin's lane and top. The project's scripts cover what the command
does not measure: a scan shift simulation through each chain, a short
four-state simulation in Icarus in which no control output is unknown after
reset, flat timing across the hierarchy, and the clock window across all
levels. A script in CI holds the placed design to the floorplan and scan
targets of this plan. ``make signoff`` rebuilds all levels from a clean
checkout, the respin included, and runs the command and those scripts.
