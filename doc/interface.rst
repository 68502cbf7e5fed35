PME interface
=============

The PME takes rows of a string column as Arrow offsets and values on two
AXI4-Stream inputs, matches each row against one SQL LIKE pattern, and returns
one match bit per row, in row order, packed into 64-bit bitmap words on an
AXI4-Stream output. Software loads patterns and reads status and counters over
APB. This page gives what is seen at the block's ports and registers, and the
buses between the partitions.

Clocks and resets
-----------------

=========  =====  ============================================================
Port       Dir    Description
=========  =====  ============================================================
clk        in     core clock, 900 MHz
rst_n      in     core reset, active low, asynchronous assertion
pclk       in     APB clock, 100 MHz, asynchronous to ``clk``
presetn    in     APB reset, active low, asynchronous assertion
scan_en    in     scan shift enable, 0 in functional mode
test_mode  in     test mode, 0 in functional mode
scan_in    in     ``[22:0]`` scan chain inputs
scan_out   out    ``[22:0]`` scan chain outputs
=========  =====  ============================================================

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain. ``rst_n`` must be held low for at least 30 ns
(27 ``clk`` periods and 3 ``pclk`` periods), and ``presetn`` for at least
30 ns. Both clocks must run while a reset is held.

A reset of one domain alone does the following.

* ``rst_n`` alone clears the whole core: the offsets FIFO, values staging,
  lanes, collector, control register, status and counters. The pattern store
  keeps its contents, but every lane reloads its pattern before its next batch.
  ``s_offs_tready``, ``s_vals_tready`` and ``m_res_tvalid`` fall in the
  cycle that ``rst_n`` falls and stay low until the synchronized release. An APB access that is
  pending when ``rst_n`` falls, or that starts while the core is in reset,
  ends with ``pslverr`` high and has no effect. The APB side sees the core
  reset through a two-stage synchronizer in ``pclk``, so an access that the
  core answered just before the fall can still complete normally up to two
  ``pclk`` periods (20 ns) after ``rst_n`` falls.
* ``presetn`` alone clears the APB side. ``pready`` falls with it. A core
  access that was already handed over completes in the core, and its
  acknowledgment is dropped. The next access waits until the handshake has
  returned to idle, which takes at most five ``pclk`` cycles after release.

The APB master is in the ``presetn`` domain, so a transfer in progress when
``presetn`` falls is abandoned and ``psel`` falls with the reset. A master
that holds ``psel`` and ``penable`` high through ``presetn`` is outside the
protocol, and the block may then carry the transfer out after the release.

Streams
-------

A chunk is one packet on each input stream. The offsets packet carries the
chunk's ``n + 1`` Arrow offsets ``o[0]`` to ``o[n]`` and the values packet
carries the ``o[n] - o[0]`` value bytes. Row ``i`` is the byte string from
``o[i] - o[0]`` to ``o[i+1] - o[0]`` of the values packet. A chunk with no
rows has a single offset. A null row may carry bytes, which are skipped.

Offsets in (``s_offs_``, west edge)

===========  ====  ==========================================================
Signal       Dir   Description
===========  ====  ==========================================================
tvalid       in    beat valid
tready       out   beat accepted when both are high
tdata        in    ``[127:0]``, four 32-bit offsets, slot ``k`` in bits
                   ``32k+31:32k``, first offset in slot 0 of the first beat
tuser        in    ``[3:0]``, bit ``k`` is the validity of the row that starts
                   at the offset in slot ``k`` (1 valid, 0 null); ignored for
                   ``o[n]``
tkeep        in    ``[15:0]``, four bits per slot, all set for a present
                   offset; present slots are contiguous from slot 0, and every
                   beat but the last has all four
tlast        in    set on the beat that holds ``o[n]``
===========  ====  ==========================================================

Values in (``s_vals_``, west edge)

===========  ====  ==========================================================
Signal       Dir   Description
===========  ====  ==========================================================
tvalid       in    beat valid
tready       out   beat accepted when both are high
tdata        in    ``[511:0]``, value bytes, byte ``j`` in bits ``8j+7:8j``
tkeep        in    ``[63:0]``, present bytes, contiguous from byte 0; every
                   beat but the last is full
tlast        in    last beat of the chunk's values
===========  ====  ==========================================================

The block reads one ``tkeep`` bit of each offsets slot (bit ``4k``) and no
values ``tkeep`` bit, since the offsets give every row's length.

Exactly one values packet is sent for each chunk. A chunk without value bytes
(no rows, or only rows of length 0) sends one beat with ``tkeep`` zero and
``tlast`` set, which the block consumes and discards. A values packet whose
length differs from ``o[n] - o[0]`` is a protocol error, and the match bits of
that chunk are then undefined.

Offsets must not decrease within a chunk. A decreasing offset sets
``STATUS.OFFSET_ERR`` and the row's length is taken as zero. A valid row longer
than 524,287 bytes sets ``STATUS.LONG_ROW`` and its match bit is 0; its bytes
are skipped. A null row never sets LONG_ROW.

The two streams are independent. Either may run ahead of the other: up to 768
rows of offsets (a chunk without rows counts as one) wait in the offsets FIFO
and up to 128 lines of values in the values staging, and a full store holds
back its own stream only. The block never needs a beat on one stream to accept
a beat on the other that is within these depths, so the streams cannot
deadlock against each other.

Results out (``m_res_``, east edge)

===========  ====  ==========================================================
Signal       Dir   Description
===========  ====  ==========================================================
tvalid       out   word valid
tready       in    word taken when both are high
tdata        out   ``[63:0]``, bit ``b`` of word ``w`` is the match bit of row
                   ``64w + b`` of the chunk
tkeep        out   ``[7:0]``, bytes that hold match bits; all set but on the
                   last word of a chunk, where ``ceil(bits / 8)`` low bytes
                   are set and unused bits in them are 0
tlast        out   last word of the chunk
===========  ====  ==========================================================

A match bit is 1 when the row is valid and matches the pattern. Null rows,
long rows and rows with a parity error give 0. A valid row checks the parity of
segment 0 and of each later segment that the lane tests for it, and a row
decided before the lane tests a bad segment keeps its bit. A chunk with no rows
gives one word with ``tkeep`` zero and ``tlast`` set. A word leaves at most six
``clk`` cycles after the lane decision that completes it when ``m_res_tready``
is high.

APB (south edge)
----------------

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
``apb_pslverr`` follow APB3 in the ``pclk`` domain. Every register lives in
the ``clk`` domain, and each access is carried across by a four-phase
request and acknowledge handshake. An access ends at most 12 ``pclk`` cycles
after its setup phase. An access to an unmapped address ends with ``pslverr``. A write to a
read-only register is ignored. Addresses are byte addresses of 32-bit words,
and the two low address bits are ignored.

Registers
---------

=======  ===========  ======  ===============================================
Offset   Name         Access  Description
=======  ===========  ======  ===============================================
0x000    ID           RO      0x504D_4501
0x004    CTRL         RW      [0] ENABLE, streams are accepted only when set,
                              and chunks already taken are matched and their
                              words sent while it is 0;
                              [7:4] SLOT, pattern for the next chunk;
                              [31] CNT_CLEAR, write 1 to clear every counter
                              (reads 0)
0x008    STATUS       RO/W1C  [0] IDLE (RO), 1 when no chunk has been taken
                              in part on either stream and every word of the
                              chunks taken has left;
                              [8] PARITY_ERR, [9] OFFSET_ERR, [10] LONG_ROW,
                              sticky, write 1 to clear
0x010    PAT_ADDR     RW      [7:0] segment address, ``16 * slot + index``
0x014    PAT_LO       RW      pattern bytes 0 to 3 of the segment
0x018    PAT_HI       RW      pattern bytes 4 to 7 of the segment
0x01C    PAT_CTRL     WO      control word; a write stores PAT_LO, PAT_HI and
                              this word at PAT_ADDR and then increments
                              PAT_ADDR; reads 0
0x040    CNT_ROWS     RO      every row of every chunk, null, long and
                              offset-error rows included
0x048    CNT_MATCHES  RO      rows that matched
0x050    CNT_VALUES   RO      values beats accepted
0x058    CNT_OFFSETS  RO      offsets beats accepted
0x060    CNT_WORDS    RO      result words handed to the output stage, up to
                              two ahead of the words taken at ``m_res``
0x068    CNT_STALLS   RO      cycles with ``s_vals_tvalid`` high and
                              ``s_vals_tready`` low
=======  ===========  ======  ===============================================

Bits not listed read as 0, and writes to them are ignored. Each counter is 64
bits wide, at offset ``X`` for the low half and ``X + 4``
for the high half. Reading the low half captures the high half, so read the
low half first. Each counter keeps its own captured high half. Counters wrap.
A counter or status bit shows an event at most 4 ``clk`` cycles after it.

The pattern slot of a chunk is the value of ``CTRL.SLOT`` when the chunk's
first offsets beat is accepted. It travels with the chunk through the offsets
FIFO.

Requests that meet
------------------

* A pattern store write and a lane pattern load both use the single port of
  the pattern store. The lane load has priority, and the write waits at most
  16 cycles, with ``pready`` low.
* A slot that is written while an accepted chunk still uses it gives that
  chunk's later batches the new segments. Software must not rewrite a slot
  that an accepted chunk still uses. Every lane that holds a rewritten slot
  reloads it before its next batch.
* A write of ``CTRL.SLOT`` affects only chunks whose first offsets beat is
  accepted after the write completes. A chunk already in the FIFO keeps its
  slot. A chunk whose first offsets beat is accepted during the write may take
  either slot.
* A pattern change reaches a lane only after the lane has finished its
  previous batch, so one chunk never mixes patterns.
* When the values stream runs ahead, staging fills and ``s_vals_tready``
  falls until the offsets that use its lines arrive, and the reverse for the
  offsets FIFO. Neither stream waits for the other while its own store has
  room.
* ``CNT_CLEAR`` in the same cycle as an event clears the counter; the event
  is lost.
* Clearing ENABLE can leave a chunk taken in part, which holds IDLE at 0. To
  quiesce, stop the sources at a chunk boundary and wait for IDLE.

Pattern segments
----------------

A pattern is compiled by software into at most 16 segments of 96 bits, each
64 pattern bytes and a 32-bit control word. Slot ``s`` holds segments
``16s`` to ``16s + 15`` and segment 0 of the slot is the first.

=======  =========  ==========================================================
Bits     Field      Description
=======  =========  ==========================================================
7:0      WILD       bit ``i`` set: byte ``i`` matches any byte (``_``)
11:8     LEN        bytes in the segment, 1 to 8; 0 only for a pattern's only
                    segment
19:12    REMAIN     this segment's LEN plus the LEN of every later segment
20       ANCHOR_S   head of the prefix piece, matched at offset 0
21       ANCHOR_E   head of the suffix piece, which ends at the row's end
22       CHAIN      continues the previous segment's literal 8 bytes on
23       FOLD       ASCII letters match either case
24       LAST       final segment of the pattern
25       NOT        reserved, must be 0
30:26    --         reserved, must be 0
31       PARITY     even parity: the XOR of all 96 bits is 0
=======  =========  ==========================================================

Pattern bytes are in the low LEN bytes, byte 0 first. With FOLD set, pattern
letters are stored in lower case and each row byte from ``A`` to ``Z`` is
compared as its lower-case form. A segment without CHAIN starts a piece, and
the piece is that segment and the CHAIN segments after it. A piece with
ANCHOR_S on its head is the prefix, a piece with ANCHOR_E on its head is the
suffix, and a head with both marks a pattern without ``%``.

Partition buses
---------------

These buses run between ``u_manager`` and ``u_lane0`` to ``u_lane3`` through
the top's pipeline registers, which add one cycle in each direction and
change nothing else. The top turns the manager's lane masks into one valid
per lane.

Distribution, line channel

======================  =====================================================
Signal                  Description
======================  =====================================================
dist_line_lanes[3:0]    manager output, lanes that take the beat (0 = idle)
dist_line_valid         lane input, the beat is for this lane
dist_line_pattern       1: a pattern segment; 0: a values line
dist_line_data[511:0]   a values line, byte ``j`` in bits ``8j+7:8j``; or a
                        segment, ``{control, bytes}`` in bits 95:0 and its
                        index in bits 99:96
======================  =====================================================

A values line is written at the lane's next line of its loading bank. A line
that ends one batch and starts the next goes once to both lanes when both
banks are open, and is sent again otherwise. Pattern segments are sent only to
a lane with both banks free.

Distribution, descriptor channel

====================  =====================================================
Signal                Description
====================  =====================================================
dist_desc_lanes[3:0]  manager output, one-hot lane (0 = idle)
dist_desc_valid       lane input
dist_desc_close       1: closes the batch; 0: a row descriptor
dist_desc_end         with a row descriptor, 1: the batch's last descriptor,
                      which also closes the batch
dist_desc_data[31:0]  descriptor or close word
====================  =====================================================

A row descriptor holds ``[11:0]`` the row's first byte in the bank,
``[30:12]`` the row length ``n`` and ``[31]`` null. A close word holds
``[7:0]`` the number of descriptors (0 to 128), ``[14:8]`` the number of lines
(0 to 64), ``[16]`` the last row continues in the lane's next batch and
``[17]`` the first row continues from the lane's previous batch. A continued
row has its descriptor only in its first batch, and its continuation starts at
byte 0 of the next bank.

A batch with descriptors is closed by its last descriptor, which has
``dist_desc_end`` set. It comes in the cycle of the batch's last line or
later, and before any line of the lane's next batch, so a line beside it
belongs to the closing batch. The lane then counts the descriptors and lines
itself, and the last row continues when its length is not 0 and its first
byte plus its length is more than 64 times the number of lines. A close word
closes a batch without descriptors and may close any other batch. It follows
the batch's last line and descriptor.

Results

==================  ==========================================================
Signal              Description
==================  ==========================================================
res_valid           lane output, a match bit is offered
res_ready           lane input, the bit is taken
res_match           the match bit
res_last            the bit of the batch's last descriptor
res_bank_free       one-cycle pulse, the lane has released a bank
stat_row            one-cycle pulse for each decided row
stat_match          one-cycle pulse for each row that matched
stat_parity_error   one-cycle pulse for each row that saw a parity error
==================  ==========================================================

A lane gives one bit for each descriptor, in descriptor order. A row for
which any segment word in use fails its parity check gives 0. The manager
holds two bank credits for each lane, spends one on each batch that it opens
and regains one with each ``res_bank_free``.

Configuration and status (top and manager)

==================  ========  ================================================
Signal              Dir       Description
==================  ========  ================================================
cfg_enable          to mgr    CTRL.ENABLE
cfg_slot[3:0]       to mgr    CTRL.SLOT
cfg_pat_valid       to mgr    a pattern store write is offered
cfg_pat_ready       from mgr  the write is taken
cfg_pat_addr[7:0]   to mgr    segment address
cfg_pat_data[95:0]  to mgr    ``{control, bytes}``
stat_*              out       one-cycle event pulses for the counters and
                              sticky status bits, and the level ``stat_idle``
==================  ========  ================================================
