Routing 16: the head's RTL at every level
=========================================

The RTL is that of rate-chunks-1 (f8b98f7), laid out for the first time.
The lane and the manager were built from synthesis, 6 threads a stage, with
the stages of ``make signoff`` run by hand: the lane's tree stage at
88dd2a0 and its stages from the ECO on at bbf010c; the manager's stages at
88dd2a0 and again at bbf010c, with the same files each time. The second
stepping's lane was edited and routed on the new base lane (one DRT-1231
retry), and the top was built on the new partition views, its trim stage
again after 0347dbd.

``make signoff SIGNOFF_FLAGS=--record`` then ran twice in the working tree.
The first run, at 722bf6f, failed the top's sign-off on one slew pin
(below). The ECO's mend (69a6a16) reran the ECO stage at every level: the
lane's and the manager's came out equal byte for byte, so their later
stages were taken as built by their content hashes, and the top's ECO,
final database and GDS were rebuilt. The second run, at 69a6a16 with the
partitions, the respin lane and their sign-off taken as built or run again
on the same databases, is the one whose figures stand below and in
``runs/signoff.csv``. Its proof step read the mutant cases of 69a6a16;
e6b976b mends two of them after it (below).

=====================  ========================================================
Run                    Sign-off (second run, 69a6a16)
=====================  ========================================================
``pme_lane``           **PASS**, 28 passed
``pme_manager``        **PASS**, 28 passed
``pme_top``            OPEN, 28 passed; open: ir (the drop check's point load)
``pme_lane_respin``    OPEN, 28 passed; open: frozen (38 new VIA12s read as
                       M1 changes)
``pme_top_respin``     OPEN, 26 passed; open: frozen (its stop on the base
                       top's database), ir, levels (the respin lane's OPEN),
                       goals (the figures of the stopped frozen check)
=====================  ========================================================

Every open item is a listed fault of the sign-off command.

==========================  ==========  ==========  ==========  ============
Figure                      Lane        Manager     Top         Respin lane
==========================  ==========  ==========  ==========  ============
setup, func, SS             +3.4 ps     +22.3 ps    +51.4 ps    +3.4 ps
hold, worst corner (FF)     +2.4 ps     +8.2 ps     +7.7 ps     +1.8 ps
clock slew at TT, worst     58.3 ps     50.6 ps     48.8 ps     58.3 ps
signal slew at SS, worst    291.4 ps    303.6 ps    319.0 ps    291.4 ps
synthesized cells           30,300      20,641      6,430       30,179
cell area, um2              5,852       3,802       1,396       5,852
timed endpoints             30,316      24,122      15,394      30,316
power, workload, SS         34.7 mW     48.2 mW     190.2 mW    34.7 mW
drop, worse rail            0.83%       0.82%       (tool)      0.83%
coverage, lines / branches  98.8/98.7   99.7/99.8   99.3/99.1   98.2/98.4
mutants, all / control      28 / 20     28 / 19     28 / 17     27 / 20
==========================  ==========  ==========  ==========  ============

The top's power counts each partition with the figure of its own run. Its
drop by the project's own check, with each partition's current at its feed
crossings: 10.10 mV on VDD (1.60%) and 9.67 mV on VSS (1.53%); the shares
of the top and a lane add to 2.43% (bound 3%). The sign-off check reads
9.34% and 9.06%, since it hangs each partition's current on one node.

The lane's clock slew
---------------------

At f7e33c8 the lane failed the clock slew check at TT::

    pme_lane:clocks:slew/func/TT: 64.559 ps (at most 60), u_compare.copy[2][74]$_DFFE_PP_/CLK; 3 of 6976 pins over

The three pins sit on ``clkbuf_leaf_27_clk_regs``, whose 20 pins spread
over 84.2 by 14.3 um: the tree builder's cluster and eight spare flops that
joined it as the nearest free-running leaf. On the tree stage's placement
parasitics they read 64.4 ps at TT and 76.6 ps at SS. The tree stage now
splits such a leaf (``split_slow_leaves``, on for the lane at 60 ps at SS)
into groups within the cluster diameter, each on a copy of the leaf buffer
at its centre, with a group of spare flops alone joined to the nearest
working group::

    Clock leaf clkbuf_leaf_27_clk_regs: 74.6 ps at ss over 20 pins, split in 2
    Clock leaves: 1 over 60.0 ps at ss, 1 copies added, now at most 55.3 ps

The worst leaf after the tree stage read 50.7 ps at TT on placement
parasitics. The routed trim, which now keeps a swap to a slower threshold
only where the clock pins behind it stay within 55 ps at TT, held none of
its 156 swaps. On the routed extraction, though, the leaf
``clkbuf_leaf_5_clk_regs`` read 60.2 ps at TT (49.0 ps on the tree stage's
estimate and 59.5 ps at SS, under the split's bound): three spare flops
hang 40 um north of its buffer. A split would not have served either,
since its spare flops would join its one working group again.

The ECO now reads TT where a level bounds its clock pins' slew there, and
gives a clock buffer over the bound the first stronger master that brings
its pins within it. Three tries on the same trimmed database:

=========================  ==========================================  =========================
ECO                        Change                                      Result
=========================  ==========================================  =========================
bound 57.5 ps (085fe69's   BUFx8 L to BUFx12 L, 60.4 to 55.5 ps,       26 router violations
first form)                placed and routed                           (shorts on M2 and M3 along
                                                                       the rerouted leaf) after
                                                                       two retries; stage failed
bound 58.5 ps (085fe69)    BUFx8 L to SL, 60.4 to 58.3 ps, swapped     sign-off FAIL: both of the
                           after the incremental route started         buffer's nets open
                                                                       (routing, lvs, parasitics)
bound 58.5 ps (bbf010c)    the same swap before the incremental        sign-off PASS, 58.291 ps at
                           route                                       ``spare_9_17/CLK``
=========================  ==========================================  =========================

From the passing run::

    PASS  slew/func/TT: 58.291 ps (at most 60), spare_9_17/CLK; 0 of 6976 pins over

The second stepping's lane, whose tree is the base lane's, reads the same
58.291 ps. The margin is 1.7 ps. The root of the last miss, a spare flop's leaf chosen
by the nearest buffer rather than by the leaf's own pins, is not mended in
the tree stage.

The top's slew pin
------------------

The first run's top failed one item::

    fail slew/func/SS: 1 pins over; worst hold2548/A 0.3209 ns (at most 0.32)

``hold2548`` is a BUFx2 that the ECO's hold repair added on
``apb_pwdata[30]`` and moved beside its load, ``request_wdata[30]``, at
(169.0, 95.3) um, 130 um from the RVT BUFx4 ``port_apb_pwdata_30`` at the
south edge that drives it. The repair judged the new nets on estimates; the
ECO's extraction afterwards reported the pin (``ECO after: 1 slew``) and
changed nothing. A probe on sign-off's parasitics read 320.87 ps at SS,
305.6 ps with the port buffer in LVT, and the path's hold at FF +99.9 ps
after that swap (+104.0 before). Since 69a6a16 the ECO gives the driver of
each pin that its extraction still finds over the limit a faster threshold,
which keeps every wire, where a level takes threshold swaps (the top)::

    ECO after: 1 slew and 0 capacitance violations
    ECO: port_apb_pwdata_30 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L
    ECO after threshold swaps: 1, setup -67.1 ps, hold 7.7 ps at ff, 0 slew violations

The ECO's setup figure is that of the flow's constraints, in which the scan
enables are free; sign-off's func mode reads +51.4 ps. The second run's
top passes the slew items, its worst pin ``_6398_/Y`` at 319.0 ps at SS.

The record
----------

At f7e33c8 the record check failed at the lane and the respin lane, whose
recorded figures were route-14's (b4131d5): synthesized cells 30,300
against 29,037, cell area 5,851.4 against 5,543.2 um2 and timed endpoints
30,316 against 28,904, each more than 2% over. The lane's RTL gained the
early read of the ring and its readiness terms since route-14. The
``--record`` runs of route-16 rewrote the rows of every run in
``runs/signoff.csv``. Runs of the lane and the respin lane without
``--record`` (``--only size,structure,slack,placement,constrained,
exceptions,routing,record``) then passed the record check against the new
rows, 12 of 12 items each, synthesized cells, cell area and timed endpoints
among them.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the five final netlists with their SPEF, at
SS and FF in both modes:

========================  ==========================  ==========================
Item                      SS                          FF
========================  ==========================  ==========================
setup, func               +3.4 ps                     +271.6 ps
hold, func                +21.2 ps                    +2.4 ps
setup / hold, shift       +457.5 / +26.8 ps           +711.4 / +8.2 ps
``clk`` latest, derated   592.2 ps (cap 595)          376.5 ps
``clk`` skew, derated     **105.8 ps** (limit 100)    91.2 ps
``pclk`` skew, derated    84.5 ps                     62.6 ps
slew over 320 ps          49 pins, worst 879.2 ps     21 pins, worst 783.5 ps
========================  ==========================  ==========================

The skew at SS fails where route-14 read 99.3 ps. Per level, nominal at
SS::

    INFO level.top.ss                    2141 pins,  512.0 to  550.1 ps, mean  531.9, skew  38.1
    INFO level.u_lane0.ss                6981 pins,  517.2 to  552.5 ps, mean  534.5, skew  35.4
    INFO level.u_lane1.ss                6981 pins,  519.5 to  555.2 ps, mean  537.0, skew  35.7
    INFO level.u_lane2.ss                6981 pins,  518.3 to  553.5 ps, mean  535.6, skew  35.2
    INFO level.u_lane3.ss                6981 pins,  514.9 to  550.0 ps, mean  532.2, skew  35.1
    INFO level.u_manager.ss              5057 pins,  518.4 to  564.0 ps, mean  540.6, skew  45.6

The latest pin is the manager's ``u_values_staging.hold1[194]`` (564.0 ps
nominal, 592.2 ps with the late derate), the earliest the top's
``cfg_pat_data[27]`` (512.0 ps, 486.4 ps with the early derate), which
hangs on lane 3's pin net at 226.8 to 230.4 ps. The manager's tree reaches
its registers 289.2 to 330.0 ps after its pin (in route-14 every
partition's tree was within 319.5 ps).
Shifting the manager's pins earlier in ``build/flat/clock_window_ss.txt``
(its late derated arrivals by 1.05 of the shift, its early ones by 0.95)
gives 101.6 ps at 4 ps, 99.5 ps at 6 ps and 98.9 ps at 8 ps, where the
manager's own earliest register becomes the earliest; its own pins span
99.7 ps with the derates. An earlier aim for the manager's pin in the top's
trim would thus leave about 1 ps; the mend with margin is in the manager's
tree. Neither was built. The item is listed.

The project's other checks
--------------------------

From the second run: the XOR through M1 passes for the lane (19 layers)
and the top (20 layers) and fails on the bad input (101 differences on 14
layers); every scan chain shifts at every level (35,178 scan flops on 23
chains at the top); the floorplan checks of the three final databases pass;
the top's drop (above) and the drop shares pass; the views' clock latency
passes at SS, FF and TT for both partitions, every arc equal to the
netlist's to 0.01 ps; the result latency and the four-state reset check pass; the
hand-off views of both revisions were written.

Mutant proofs
-------------

The proof step of each run missed two cases::

    freed_keeps_in_use       pme_lane_fetch         PROVED    UNDECIDED MISS  after 1800 s
    last_batch_bit0          pme_lane_fetch         KILLED    SURVIVES  MISS  run +test=workload +case=rate passes with the patch

``last_batch_bit0`` clears bit 0 of the fetcher's record of the last
half-line's batch, which costs the half-line sharing of odd batches. Since
the early read the rate case no longer loses a cycle to it; the bench's
chunk_rate case (``+test=workload``) does: part 9 frees 308 lines in 311
cycles with the patch. Its patch no longer matched its context (the fetcher
records the last half-line on ``taken`` since the early read) and applied
only through ``patch``'s fuzz, as did those of ``reread_during_load`` and
``reread_no_target``. e6b976b regenerates the three patches, each with the
same changed line, gives ``last_batch_bit0`` the form ``+test=workload``,
and applies every patch with ``--fuzz=0``; the old ``last_batch_bit0``
patch then fails with '1 out of 1 hunk FAILED', as it should.

The four changed cases, run on their own after e6b976b (out
``build/checks/mutant_proofs_s25``)::

    freed_keeps_in_use       pme_lane_fetch         PROVED    PROVED    ok  no output differs in any reachable state (lemma proved in pme_lane_sequencer)
    last_batch_bit0          pme_lane_fetch         KILLED    KILLED    ok  run +test=workload fails: ERROR at 37915.170 ns: part 9, ...
    reread_during_load       pme_batch_cutter       PROVED    PROVED    ok  the patched driver equals the original in every state after a reset
    reread_no_target         pme_batch_cutter       UNDECIDED UNDECIDED ok  the patched driver differs in a reachable state; ...

``freed_keeps_in_use``'s port comparison took 458 s there, converging at
frame 20 of ABC's PDR, while under ``make signoff``'s folder
(``build/checks/mutant_proofs``) it had stopped undecided after 1800 s at
frame 46, in a run of its own too. The two ``design.il`` differed only in
wire names, into which Yosys writes the source paths, so from 5d4b27f the
sources are read by paths relative to Yosys's folder, and one case's
design under two folders is equal byte for byte. The folder was not the
cause, though. Under 5d4b27f the case ran twice on equal design files
(``design.il``, ``proof.sv`` and ``proof.sby`` with equal md5):

===================================  ===============================  ===========
Run                                  PDR                              Verdict
===================================  ===============================  ===========
``build/checks/mp_freed``, alone,    frame 43 at 417 s, 20 outputs    UNDECIDED
15:38 to 16:08, beside the release   timed out                        (1800 s)
bars' two top runs at ``-j 6``
the full run of all seven cases,     frame 14, no output timed out    PROVED,
its comparison 16:07 to 16:14                                         449 s
===================================  ===============================  ===========

SBY runs PDR with ``-l``, an anytime schedule that gives each output a
share of wall-clock time and retries those that run out in a later pass,
so a search can take another course from run to run. All four undecided
runs (both ``make signoff`` runs, the folder test and ``mp_freed``) ran
beside sign-off or release runs. Load alone did not reproduce it: beside
14 spinning processes (load average 14.5) the case was proved in 446 s
(frame 14, no output timed out). The cause is not confirmed. The case is a
listed miss of ``make signoff``, which runs the proofs beside the sign-off
runs and left it undecided both times.

The full run at 5d4b27f (``build/checks/mutant_proofs``, 15:31 to 16:20)::

    bank_restored_bit3       pme_lane_sequencer     UNDECIDED UNDECIDED ok  after 1800 s
    freed_keeps_in_use       pme_lane_fetch         PROVED    PROVED    ok  no output differs in any reachable state (lemma proved in pme_lane_sequencer)
    last_batch_bit0          pme_lane_fetch         KILLED    KILLED    ok  run +test=workload fails: ERROR at 37915.170 ns: part 9, ...
    reread_during_load       pme_batch_cutter       PROVED    PROVED    ok  the patched driver equals the original in every state after a reset
    oldest_idle_compare      pme_lane_sequencer     DIFFERS   DIFFERS   ok  an output differs; ...
    reread_no_target         pme_batch_cutter       UNDECIDED UNDECIDED ok  the patched driver differs in a reachable state; ...
    lead_open_open_now       pme_batch_cutter       PROVED    PROVED    ok  the patched driver equals the original in every state after a reset
    0 cases missed

Release bars
------------

``make release`` at e6b976b on route-16's databases (the flow's
inputs unchanged since 69a6a16), without ``--record``, so that each run
compares the record::

    SIGNOFF PASS pme_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pme_manager: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL pme_lane_respin (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL pme_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL pme_top_respin (not signed off): 27 passed; failed: frozen, ir, levels, goals; not applicable: antenna, rebuilt, faults

A release bar fails an open item, and every item that fails here is one of
the listed faults of the check (the drop check's point load, the frozen
check's M1 via count and its stop at the respin top, and the levels and
goals items that follow from them). The record check passes in all five.


Stage times
-----------

Lane, 6 threads: synthesis to placement 6 minutes, the tree stage 57
minutes, global route 3, detailed route 41, trim 8, the ECO 30 with TT
loaded (its 24 setup rounds), final, GDS and views 3. Manager ECO 12
minutes. Top: floorplan to detailed route 40 minutes, trim 20, ECO 23
(its detailed route 12), final and GDS under a minute. Sign-off: lane 24
minutes at ``-j 4``, manager 14, respin lane 25, top 24 and respin top 24
at ``-j 8`` (the DRC deck most of it at the tops). Each ``make signoff``
run took about 1 hour 45 minutes with the partitions' flows up to date.
