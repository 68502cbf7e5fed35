Design review
=============

Before design work the plan was reviewed against the requirements. Concrete
cases were worked through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case
were kept. The table gives each case, its severity, the fix now in the plan or
the interface specification, and the test or run that covers it. A run is one
of the top-level testbench, selected by its name (run ``long`` is
``+test=long``).

.. list-table:: Findings of the plan's review
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the top's tree capped at 250 ps and no floor, lane 3's pin at
       120 ps and lane 0's at 250 ps put their registers 130 ps apart. Top
       pipe registers at 250 ps against lane registers at 530 ps gave 280 ps
       of skew on real paths.
     - serious
     - All registers and SRAM clock pins land in 510 to 550 ps at SS (578 ps
       with the late derate). The top's tree reaches partition pins in 230 to
       240 ps, partition trees take 280 to 310 ps, and the top's registers
       hang on a delayed branch.
     - flat clock window script on the routed design, sign-off clock and port
       skew
   * - R2
     - A lane loading its next batch (64 lines, 64 descriptors) while its
       sequencer needs 16 descriptor reads makes 80 accesses in 64 cycles on
       the single-port descriptor SRAM, and the lane falls to 60 bytes per
       cycle.
     - serious
     - A batch starts once its bank is full, descriptors are read ahead into
       a queue of at least 16, and descriptor writes wait in the loader for a
       free port.
     - run ``workload`` (throughput figure, goal 64 bytes per cycle)
   * - R3
     - A valid 5,000-byte row, or a 4,096-byte row that starts at byte 1 of a
       line, fits no batch, so the streams stall or the row is split across
       lanes. The 128-bit FIFO word had no room for four lengths with a row
       count and chunk end.
     - serious
     - A long row continues in further batches to the same lane, which keeps
       its position and segment pointer. The FIFO word packs three rows with
       their count and each row's chunk flags.
     - run ``long`` (4,096-byte rows at every line alignment, 5,000 and
       20,000 bytes)
   * - R4
     - With LEN from 1 to 8 only, ``'%'`` against an empty valid row gives
       false and ``''`` can never match.
     - serious
     - LEN 0 is allowed for a pattern's only segment.
     - run ``patterns`` and the model's check (``'%'``, ``'%%'``, ``''``
       against empty, null and ordinary rows)
   * - R5
     - The base never reads REMAIN, so synthesis removes its 128 flops per
       lane and the early exit needs far more than 30 gates.
     - serious
     - The lane checks parity on each segment word it uses, which keeps every
       field as working logic. The done term is built for the swap and keeps
       slack.
     - respin gate count, equivalence proof and sign-off
   * - R6
     - With control held in ``pclk`` registers and ``clk`` copies, ``rst_n``
       alone returns the core to disabled and slot 0 while software still
       reads enabled and slot 5, and ``presetn`` alone does the reverse.
     - serious
     - Each control register lives once, in ``clk``. Every access goes
       through the handshake, and one made while the core is in reset ends
       with ``pslverr``.
     - runs ``reset_core``, ``reset_apb`` and ``reset_both``, each with an
       access in the first cycle after the reset ends
   * - R7
     - ``s_vals_tready`` came from a manager flop with a synchronous reset,
       so a beat offered in the cycle that ``rst_n`` falls was accepted and
       lost.
     - serious
     - Each ``tready`` and ``pready`` is gated by the asynchronously asserted
       reset of its domain, and so is ``m_res_tvalid``.
     - testbench assertion that no handshake completes while its reset is
       asserted, in every run
   * - R8
     - Three of the kit's SRAM models write the new data ORed into the old
       word, so a descriptor rewritten from 0x040 to 0x023 reads back 0x063,
       and the offsets FIFO fails once it wraps.
     - serious
     - The project writes plain-write models of all four macro types from
       their Liberty and LEF.
     - run ``workload``, which wraps every memory, and all other runs
   * - R9
     - ``'%Customer%Complaints%'`` against ``Customer Complained about
       Complaints``: a leftmost-first step finds ``Complain`` at 9, fails
       ``ts`` at 17 and returns false, where SQL returns true.
     - serious
     - CHAIN segments, each tested at every head hit of the window in one
       extra cycle, keeping the leftmost survivor. The settle bound can then
       be exceeded, which is a listed miss with its worst case.
     - run ``patterns`` and the model's check against an independent LIKE
   * - R10
     - ``'www.%.com'`` against ``www.com`` passes both anchored checks, and
       ``'abc%'`` against ``ab`` reads its third byte from the next row. SQL
       gives false in both.
     - serious
     - Anchored checks need ``n >= P + Q``, floating hits end by ``n - Q``,
       and no compare reads a byte at or past ``n``.
     - run ``patterns`` and the model's check, at ``n = P + Q - 1`` and
       ``P + Q``
   * - R11
     - Lane 1 decides batch 1 while the collector still waits for batch 0.
       With a one-bit result register it stalls from about cycle 136 to 320,
       and the lanes run one after another.
     - serious
     - Each lane holds the match bits of two batches until the collector
       takes them.
     - run ``workload``
   * - R12
     - With rows starting 8 bytes into a line, each batch holds 63 rows in
       64 lines and the shared line is sent twice, which gives 63 bytes per
       cycle.
     - serious
     - A line shared by two batches is sent once, with both lanes selected.
     - run ``workload``, second part (rows starting 8 bytes into a line)
   * - R13
     - A new pattern loaded while a lane still runs its previous batch
       overwrites the segments in use.
     - minor
     - A pattern change waits until the lane has finished its previous batch.
     - runs ``patterns`` (slot changes back to back) and ``random``
   * - R14
     - A register on the collector's words in the top made six stages, with
       no cycle in hand.
     - minor
     - The top registers only the lane result buses, which leaves five
       stages.
     - the collector's latency assertion, active in every run
   * - R15
     - Every SRAM has its pins on its west edge on M4, so no orientation
       faces the lane logic from the far edge.
     - minor
     - SRAMs stand in pairs, MY on the west and R0 on the east, with their
       pins facing one shared channel.
     - CI floorplan check of macro orientation
   * - R16
     - Sign-off's utilization counts macros and the plan's does not, and the
       plan's figure moves with the halo.
     - minor
     - The plan states the 2 um halo and gives both figures.
     - CI floorplan check of utilization
   * - R17
     - A partition fed along its whole M6 pins misses about 4 mV (0.6%) of
       drop between M7 straps 40 um apart.
     - minor
     - Each partition's drop runs with its feed points at the top's M7
       crossings, and the plan states the pitches (M7 at 20 um).
     - the drop figure of each partition's sign-off, and the top's from
       ``scripts/top_drop.tcl`` with each partition drawing at those
       crossings
   * - R18
     - A manager flush with the die edge leaves no room for the port buffers
       of about 730 stream pins.
     - minor
     - The manager sits 5 um in from the west edge.
     - the placed top and sign-off's port checks

A second review found six more cases, all in the specification of the
streams, the batches and the APB side.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Row 0 ``ab``, rows 1 to 300 null or empty and row 301 ``cd`` put the
       bytes of batches 0 and 2 in line 0, and another short row among them
       adds batch 1. A line was sent to two batches at most and then freed.
     - serious
     - A line is kept in staging until no later batch can need it, and sent
       again to each batch that needs it.
     - run ``sparse``
   * - S2
     - ``'abc'`` against ``abcabc`` passed the prefix check at 0 and the
       suffix check at ``n - 3``, and matched.
     - serious
     - For a pattern without ``%``, ``n`` must equal REMAIN of segment 0.
     - run ``patterns`` and the model's check
   * - S3
     - Nothing tied a chunk to its pattern, so a CTRL.SLOT write changed the
       pattern of chunks already waiting in the offsets FIFO, and a lane kept
       the old copy of a slot rewritten over APB.
     - serious
     - The slot is sampled with the chunk's first offsets beat and carried in
       the FIFO word. Lanes reload a rewritten slot before their next batch.
     - run ``patterns`` for slot changes between chunks; run ``basic`` for
       the reload of a rewritten slot
   * - S4
     - A row that continues into the next bank lost the bytes of the previous
       bank at the switch, which a suffix check or a CHAIN test near the
       switch still needs.
     - serious
     - The lane keeps the previous bank until no check can need it, up to
       128 bytes into the new bank, and the window reads across both banks.
     - run ``long``
   * - S5
     - A chunk with no value bytes (no rows, or only empty and null rows) had
       no defined values packet, so the two streams could fall out of step.
     - serious
     - Exactly one values packet is sent for each chunk. An empty one is one
       beat with ``tkeep`` zero and ``tlast`` set.
     - run ``sparse``
   * - S6
     - The APB side could see a write acknowledged while the core was in
       reset, although the reset discarded the write.
     - serious
     - ``pready`` is held low by the synchronized core reset, and a pending
       access ends with ``pslverr``.
     - runs ``reset_core`` and ``reset_cdc``

The clock architecture of the top was revised after the first full pass
(route-3), and the revised clock plan, with the floorplan as built, was
reviewed against the requirements in the same way. The review recomputed the
spine's stage delays and the trim's range from the kit's Liberty and wire
figures with small netlists of its own.

.. list-table:: Findings of the clock plan's review
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trim's range was overstated. A BUFx4 at SS moves by +7.6 ps (LVT
       to RVT) and -3.7 ps (LVT to SLVT) on the rising edge, not +12 and -6.
       With chains built all LVT, lane 0's 3-cell chain could pull in 11 ps
       at most, against the 28 ps that route-3's 263.0 ps pin would need.
     - serious
     - The figures in the plan are the measured ones. Chains grow in LVT only
       to within half a cell of the target, so the routed trim keeps range
       both ways, and a spine station that drives one pin alone is trimmed
       with that pin's chain. Every long wire is now on the spine, common to
       all pins, which leaves the trim only the short padding wires.
     - trim stage log on the routed top; flat clock window script
   * - C2
     - With propagated clocks and no stated reference, the result outputs
       would miss setup by about 144 ps and the stream inputs hold by about
       185 ps.
     - none
     - The plan's port budgets already count from the mean clock arrival at
       the port registers (plan, Port budgets), which the reviewed excerpt
       left out. No change.
     - sign-off's port budget and port register checks
   * - C3
     - The spine's stages take 33 to 39 ps at SS, not about 30, so lane 0's
       station is reached at about 165 ps and its pin is about 416 um of wire
       from the port.
     - minor
     - Figures corrected in the plan.
     - tree stage log (station and pin latencies)
   * - C4
     - A swap moves FF by only 24 to 30% of its SS shift, so two pins that
       agree at SS after trimming out 17.5 ps and 28 ps of routing error sit
       about 30 ps apart at FF. Nothing budgets or checks that.
     - serious
     - The spine keeps the long wires common, so little routing error is
       left to trim. The trim stage prints the FF figures, and hold at FF is
       checked by the flat timing at FF and by each level's sign-off. A trim
       against both corners is not built; if the FF spread shows up in hold,
       it is the next step.
     - flat timing at FF (hold), trim stage log
   * - C5
     - The reset synchronizer and the APB registers stood in the channel
       between lanes 3 and 2 in route-3, but the plan put the synchronizer in
       the south pipe group, whose branch would then cross lane 2. The plan
       also put ``pclk``'s registers in the south band.
     - minor
     - The synchronizer is fenced into the south pipe channel, and a fourth
       group, on lane 3's pin net, takes any core register that the placer
       puts in lane 3's channel. ``pclk``'s location is corrected.
     - tree stage log (groups and their registers)
   * - C6
     - A window bounded by a mean says nothing about the range: 68 ungated
       registers 40 ps before a group mean of 530 ps land at 490 ps, under
       the 510 ps floor.
     - minor
     - Groups are landed on the middle of their earliest and latest
       register, and the gated and other branches of each group are balanced
       first.
     - tree stage log; flat clock window script
   * - C7
     - A ``pclk`` to ``clk`` step in a scan chain would need about 220 ps of
       hold delay at FF.
     - none
     - Chains are built per clock domain (plan, Scan), so no chain crosses
       between the clocks. No change.
     - scan shift simulation; sign-off's shift mode

The lane's settle mend (first window at the row's first word and the group
test) changed the sequencer and the plan's settle argument, and was reviewed
in the same way. The review worked rows of 1 to 64 bytes at every place in a
line against patterns of one to five CHAIN segments, several pieces, prefixes
and suffixes, wildcards, folding and rows across banks, on the plan and on
copies of the RTL.

The mend of L1 (the fetcher's early read, the release of the ring at a
decision and the readiness that counts this cycle's ring writes) and the
batch cutter's lane choice and null tail drop were later reviewed in the same
way, from L6 on. Kept early reads were worked against aborts, bank switches,
shared half-lines and rows decided early, and the lane choice against bank
credits, pattern loads, continued rows, early opens, collector order and null
and empty chunks. Short runs of the top-level testbench on stress chunks of
mixed slots, row lengths up to 8,200 bytes and null tails found no wrong bit.

.. list-table:: Findings of the settle mend's review
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A 136-byte row decided after 4 cycles, then a 64-byte row 5 bytes into
       its line against '%aaaaaaaaaaaaaaaaaaaaaaaab%': the fetcher reads the
       short row's third half-line only after the early decision, so the row
       waits a cycle and takes 8 cycles against a bound of 7. The row-by-row
       check left ring waits out and passed it.
     - serious
     - The check counts the lane's own waits. With the ring full the
       fetcher reads the next half-line all the same and keeps it once the
       oldest slot is freed, a decision releases the ring at once, and the
       next row's readiness counts a half-line written in the same cycle, so
       the third half-line arrives when the row's first step needs it.
     - ``make settle-bound`` (settle_after case)
   * - L2
     - A false head hit in one window of a row over 64 bytes already exceeds
       the bound ('%Complaints about the food in here%', 105 bytes, 11
       cycles against 10), where the plan's listed miss named false hits in
       several windows.
     - minor
     - The listed miss names a false head hit in a row over 64 bytes, with
       this example.
     - step model of the second stepping
   * - L3
     - The mend grew the lane's synthesis by 150 um² in the frozen outline,
       to 47.9% by the plan's own sum against the specification's 46%.
     - minor
     - The plan gives the figure and what keeping 46% would cost (a die over
       its limit). The floorplan check's band of two points holds.
     - floorplan check
   * - L4
     - The rate run allowed 5 and 9 cycles a row, where the lane takes 4 and
       8, so a lane that lost a cycle a row would still pass.
     - minor
     - The run holds the lanes to 4 and 8 cycles within 1%.
     - run ``workload +case=rate``
   * - L5
     - "Later windows follow 32 bytes apart" does not hold once a chain test
       has moved the window ('%abcdefghi%z%' on a 64-byte row searches
       windows at bytes 0, 8 and 40).
     - none
     - The plan says that each CHAIN test moves the window a word and the
       next piece carries on from there, and the miss's ``w`` counts the
       windows searched.
     - none needed
   * - L6
     - '%aaaaaaaaaaaaaaaaaaaaaaaab%' with a 136-byte row at byte 0 of a line,
       decided in its first window, and then 64 bytes of ``a`` 8 bytes into
       a line (settle_after). The row's third half-line is the kept early
       read, but the readiness check also compares the slot's lap bit, which
       the keep writes only at the end of that cycle. The row thus loads 3
       cycles after the decision, where 2 would do (lane 0, decision in
       cycle 2524, keep in 2525, load in 2527).
     - minor
     - Not mended yet. The check should take the write pointer's lap for the
       kept slot, and a copy of the RTL that does so loads these rows a cycle
       sooner. No row exceeds the bound and no run's figure moves
       (settle_after takes 7,486 cycles either way, ``workload`` 64.000), but
       the gaps before row loads in settle_after come to 1,913 cycles
       against 1,408.
     - ``make settle-bound`` prints the gaps of settle_after but judges none
