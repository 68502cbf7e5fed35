Runs
====

One row for each run that decided something. WNS, TNS and hold are the func
mode at SS in ps, from placement with ideal clocks, placement parasitics, 5%
OCV, the 10% SRAM derate and 30 ps setup uncertainty; hold is at FF. Overflow
and DRC count wait for routing. Area is the placed standard-cell area with
taps and spares. The SRAM views are typical only, so every timing figure is
an estimate.

=======================  ============  ==============  ======  ======  ========  ========  =====  ========
Run                      Commit        Level           Stage   WNS     TNS       Hold FF   DRC    Area um2
=======================  ============  ==============  ======  ======  ========  ========  =====  ========
placement-1              71ae239 [#]_  pme_lane        placed  +2.9    0         -1.9      --     4,905
placement-1              71ae239       pme_manager     placed  +2.7    0         -29.9     --     3,397
placement-1              71ae239       pme_top         placed  +39.9   0         +7.4      --     1,425
placement-2              c272d49       pme_lane        placed  +0.4    0         -3.6      --     5,007
placement-2              c272d49       pme_manager     placed  +4.3    0         -29.8     --     3,397
placement-2              c272d49       pme_top         placed  +50.8   0         +7.0      --     1,411
route-1 [#]_             065f2f0       pme_manager     GDS     -19.1   -26.4     -8.7      0      3,676
route-1                  065f2f0       pme_lane        GDS     -100.6  -53,200   +0.4      0      5,501
route-1                  89395a8       pme_top         CTS     -127.1  --        +8.1      --     --
route-2                  2d1e963       pme_manager     GDS     +4.9    0         -5.3      0      3,669
route-2                  2d1e963       pme_lane        GDS     -102.6  -63,450   -3.4      0      5,505
route-2                  93eb104       pme_top         GDS     -46.6   -70       -19.1     1      1,423
route-3 [#]_             0a656ec       pme_lane        GDS     -106.2  -70,740   -4.0      0      5,505
route-3                  0a656ec       pme_manager     GDS     +20.3   0         -8.8      0      3,667
route-3                  0a656ec       pme_top         GDS     -1.1    -1        -9.0      0      1,434
route-4 [#]_             f7bf6dd       pme_lane        GDS     -127.0  -79,640   +0.1      0      5,538
route-4                  f7bf6dd       pme_manager     GDS     +40.6   0         -0.3      0      3,682
route-4                  608aa9b       pme_top         GDS     +5.7    0         +2.1      0      1,348
clock-1 trial 5 [#]_     c3c8a67       pme_top         routed  -54.7   --        +1.9      0      --
clock-2 trial            --            pme_manager     GDS     +33.5   --        -2.3      0      --
placement-3 fence 1      --            pme_lane        GRT     -314.0  --        --        --     --
placement-3 fence 2      --            pme_lane        GRT     failed  --        --        --     --
placement-3 M2 wires     --            pme_lane        GRT     -182.0  --        --        --     --
route-5 [#]_             f4d8efd       pme_lane        GDS     -83.4   -38,090   +5.6      0      5,520
route-5                  f4d8efd       pme_manager     GDS     +6.3    0         +0.8      0      3,630
route-5                  f4d8efd       pme_top         GDS     +16.6   0         +6.8      0      1,373
placement-4 copies kept  --            pme_lane        GRT     -126.9  --        --        --     --
placement-4 late select  --            pme_lane        GRT     -50.0   --        --        --     --
eco-2 on route-4         --            pme_manager     GDS     +40.6   0         +8.2      0      --
eco-2 on route-4         --            pme_top         GDS     -16.8   --        +6.9      0      --
eco-2 on route-5         --            pme_manager     GDS     +6.4    0         +6.8      0      --
clock-3 trial            --            pme_manager     GDS     +12.4   --        +0.0      0      --
partitions-1             4688ccd       pme_manager     GDS     +0.3    0         +8.2      0      3,649
partitions-1             4688ccd       pme_lane        GDS     -79.3   -44,870   +5.9      0      5,521
route-6 [#]_             dedfbf8       pme_lane        GDS     -76.7   -24,610   +3.5      0      5,516
route-6                  dedfbf8       pme_manager     GDS     +0.3    0         +8.2      0      3,649
route-6                  dedfbf8       pme_top         GDS     +39.0   0         -3.6      2      1,372
top-1 A [#]_             a3c49f4       pme_top         DRT     --      --        --        74     --
top-1 B                  82cf4d3       pme_top         GDS     -98.3   -3,448    -2.3      0      --
top-1 B, hold ECO        5a55934       pme_top         GDS     -98.3   -3,448    +10.0     0      --
route-7 [#]_             a7b82a4       pme_lane        GDS     -76.7   -24,610   +3.5      0      5,516
route-7                  a7b82a4       pme_manager     GDS     +0.3    0         +8.2      0      3,649
route-7                  a7b82a4       pme_top         GDS     -96.4   -3,363    +8.2      0      1,380
route-7                  a7b82a4       lane respin     GDS     -76.8   -24,800   +3.7      0      5,516
top-2 A [#]_             92b1661       pme_top         GDS     -63.4   --        +8.2      0      --
top-2 B                  ca6401e       pme_top         GDS     +4.5    0         +8.9      0      --
route-8 [#]_             7d85eaf       pme_lane        GDS     -76.7   -24,610   +3.5      0      5,516
route-8                  7d85eaf       pme_manager     GDS     +0.3    0         +8.2      0      3,649
route-8                  7d85eaf       pme_top         GDS     -72.2   -152      +8.1      0      1,382
route-8                  7d85eaf       lane respin     GDS     -76.8   -24,800   +3.7      0      5,516
route-9 [#]_             ab3b0bb       pme_lane        GDS     -76.7   -24,610   +3.5      0      5,516
route-9                  ab3b0bb       pme_manager     GDS     +0.3    0         +8.2      0      3,649
route-9                  ab3b0bb       pme_top         GDS     +4.5    0         +8.9      0      1,385
route-9                  ab3b0bb       lane respin     GDS     -76.8   -24,800   +3.7      0      5,516
top-3 E1 [#]_            --            pme_top         GDS     +24.1   0         +8.1      0      --
top-3 E2                 --            pme_top         GDS     -150.1  --        +8.2      0      --
top-3 F                  --            pme_top         GDS     -149.0  --        +8.1      0      --
top-3 G                  --            pme_top         GDS     -148.5  --        +8.1      0      --
top-3 H                  --            pme_top         trim    -159.4  --        --        --     --
top-3 I                  aae3fc9       pme_top         GDS     +26.2   0         +8.6      0      --
route-10 [#]_            755cba5       pme_lane        GDS     -76.7   -24,610   +3.5      0      5,516
route-10                 755cba5       pme_manager     GDS     +0.3    0         +8.2      0      3,649
route-10                 755cba5       pme_top         GDS     +26.2   0         +8.6      0      1,387
route-10                 755cba5       lane respin     GDS     -76.8   -24,800   +3.7      0      5,516
eco-4 [#]_               89b3c09       pme_lane        GDS     +4.9    0         +3.2      0      5,516
eco-4                    89b3c09       pme_top         ECO     --      --        +8.6      --     --
route-11 [#]_            3297f40       pme_lane        GDS     +4.9    0         +3.2      0      5,516
route-11                 3297f40       pme_manager     GDS     +0.3    0         +8.2      0      3,649
route-11                 3297f40       pme_top         GDS     +28.0   0         +8.5      0      1,392
route-11                 3297f40       lane respin     GDS     +4.8    0         +1.8      0      5,516
eco-5 [#]_               b0781b1       pme_manager     ECO     +15.6   --        +8.2      --     --
eco-5                    b0781b1       pme_top         ECO     --      --        +8.5      --     --
route-12 [#]_            57dd424       pme_lane        GDS     +4.9    0         +3.2      0      5,516
route-12                 57dd424       pme_manager     GDS     +14.6   0         +8.2      0      3,649
route-12                 57dd424       pme_top         GDS     +40.1   0         +8.6      0      1,380
route-12                 57dd424       lane respin     GDS     +4.8    0         +1.8      0      5,516
route-13 [#]_            ec724ee       pme_lane        GDS     +8.2    0         +1.2      0      5,543
route-13                 ec724ee       pme_manager     GDS     +16.7   0         +8.0      0      3,751
route-13                 ec724ee       pme_top         GDS     +57.4   0         +8.9      0      1,388
route-13                 ec724ee       lane respin     GDS     +7.9    0         +0.8      0      5,543
route-14                 b4131d5       pme_lane        GDS     +5.0    0         +0.1      0      5,543
route-14                 b4131d5       pme_manager     GDS     +16.7   0         +8.0      0      3,751
route-14                 b4131d5       pme_top         GDS     +81.8   0         +8.2      0      1,387
route-14                 b4131d5       lane respin     GDS     -7.8    -9.8      +0.1      0      5,543
respin-5 [#]_            a425123       lane respin     GDS     +4.7    0         +0.1      0      5,543
route-16 [#]_            bbf010c       pme_lane        GDS     +3.4    0         +2.4      0      5,852
route-16                 bbf010c       pme_manager     GDS     +22.3   0         +8.2      0      3,802
route-16                 69a6a16       pme_top         GDS     +51.4   0         +7.7      0      1,396
route-16                 69a6a16       lane respin     GDS     +3.4    0         +1.8      0      5,852
=======================  ============  ==============  ======  ======  ========  ========  =====  ========

.. [#] The flow scripts of this commit, before the spare mix and routing-layer
   settings were added; the RTL had not yet gained ``dist_desc_end``.

.. [#] Routed rows are the sign-off command's figures on its own extraction
   (``build/signoff/NAME``): WNS and TNS at SS in func mode, hold the worst
   of all corners, DRC the router's and the deck's, area the cell area without
   fill. The lane row is from its first database, whose five SRAM clock nets
   shared their buffers' names and lost their parasitics; it is routed again
   with the fix. The route-1 top row is the flow's own report after its
   tree; its global routing did not converge (route-1). The route-2 top row
   times the top's own paths against the partitions' views; flat timing
   across all levels is in route-2, and its DRC count is the router's one
   short, the deck having passed.

.. [#] ``make signoff`` in a clean clone, 7 threads a run (route-3). Hold is
   the worst of all corners, at FF in every row.

.. [#] ``make signoff`` in a clean clone of f7bf6dd, 6 threads a stage
   (route-4). The top row is the top finished again from route-4's routed
   database with the fixed trim stage of 608aa9b and signed off again; the
   first finish lost the router's patches.

.. [#] Trials in scratch folders with the flow of the named commit, timed by
   the flow's own extraction and constraints (``scan_en`` free), not by the
   sign-off command. The top trial ran on route-2's partition views; the
   manager trial was routed from route-3's placement with 3 threads; the
   placement-3 tries were shortened (no setup repair in the tree stage),
   with route-3's -149.7 ps through the same stage (records clock-1, clock-2
   and placement-3).

.. [#] ``make signoff`` in a clean clone of f4d8efd, 6 threads a stage
   (route-5), the sign-off command's figures on each level's final database.
   The trials below it ran in scratch folders: placement-4 with the flow at
   6 threads to global route (the flow's own figure), eco-2 with the routed
   repair stage on a copy of the named build's routed database and the
   sign-off command's timing check, clock-3 with the flow's own figures after
   its final stage.

.. [#] ``make signoff`` in a clean clone, 6 threads a stage, on the flow of
   dedfbf8 (route-6, which says how the clone was brought forward while it
   ran); the top's DRC column counts its two router violations.

.. [#] The top alone on copies of route-6's partitions, 6 threads a stage,
   ``signoff run --only slack,electrical,routing`` on each final database
   (record top-1). Trial A's detailed route was stopped at its seventh
   iteration with 74 violations.

.. [#] Release 1.0: ``make signoff SIGNOFF_FLAGS=--record`` at a7b82a4 in a
   fresh clone, 6 threads a stage, with the partitions' stages taken from
   route-6's build folder and checked by content hash (route-7); the sign-off
   command's figures.

.. [#] The top alone on copies of route-7's build folder, 6 threads a stage
   (record top-2). Trial A's figures are the flow's own reading of its final
   database with its SPEF, one corner a session; trial B's are
   ``signoff run --only slack,electrical,routing`` on its final database.

.. [#] Release 1.0 from an empty build folder: the partitions built by make
   at b70a9ca, then ``make signoff SIGNOFF_FLAGS=--record`` at 7d85eaf in the
   same clone, whose partition inputs are the same by content (route-8); the
   sign-off command's figures. The top's TNS counts its scan outputs.

.. [#] ``make signoff SIGNOFF_FLAGS=--record`` at ab3b0bb in route-8's clone,
   the partitions' stages taken as built by content hash (route-9); the
   sign-off command's figures. The top failed its netlist checks on 20
   shorted scan outputs, a fault of the flow from ca6401e on.

.. [#] The top alone on copies of route-9's partitions, 6 threads a stage
   (record top-3); ``signoff run --only`` on each final database, trial H the
   flow's own reading at its clock trim stage. Only trial I's flow was
   committed as such (aae3fc9, bar comments); G's is that of 2b460ad.

.. [#] ``make signoff SIGNOFF_FLAGS=--record`` at 755cba5 in route-9's clone
   (route-10); the sign-off command's figures.

.. [#] Trials of the routed ECO's threshold swaps on copies of route-10's
   build folder (record eco-4). The lane at 6 threads through its views, timed
   by ``signoff run --only slack,electrical,clocks,structure,equiv``; the top's
   ECO stage alone at 4 threads with route-10's partition views, its slew
   pins read by ``--only electrical`` (0 over the limit).

.. [#] Release 1.0: ``make signoff SIGNOFF_FLAGS=--record`` at 3297f40 in
   route-10's clone (route-11), stages taken by content; the sign-off
   command's figures.

.. [#] Trials of the ECO stage on copies of route-11's build folder, 6
   threads: the flow's own timing of the manager with its stream gates
   kept at 60 ps, and the top's hold after its ECO on route-11's views
   (eco-5).

.. [#] Release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` at 57dd424 in
   route-11's clone (route-12), the flow stages built at b0781b1 and taken
   by content; the sign-off command's figures.

Checks of the function and the constraints:

==================  ============  ===================================================================
Run                 Commit        Result
==================  ============  ===================================================================
bench-1             c272d49 [#]_  ``signoff --only bench`` at pme_top: 13 of 15 items, runs
                                  reset_both and reset_cdc fail; figure values_bytes_per_cycle 64
floorplan-check-1   71ae239       lane 3 failed, manager 2, top 2 (routing layer, spare mix and share,
                                  reset synchronizers); all pass at c272d49
mutants-1           c272d49       not measured: with no mutant in, the lane as Yosys reads it fails
                                  run patterns, and the manager level stops on run reset_both
mutants-2           6571e70       not measured: the lane as Yosys reads it now passes every run but
                                  reset_both; a trial without that run caught 24 of 30 at the lane
mutants-3           bb4c278 [#]_  every testbench run passes at every level; mutants caught: lane 24 of
                                  30 (below the bar), manager and top over both bars
ci-1                bebc2ab       ``make ci`` in a fresh clone with an empty HOME: 12 passed, 0 failed,
                                  24 minutes, with the open items of ``signoff/pending``
coverage-1          cba5d5d       ``--only coverage``: lines and branches, lane 99.4% and 98.9%,
                                  manager 99.7% and 99.7%, top 99.6% and 99.3%
ci-2                11c2857       ``make ci`` in a fresh clone with an empty HOME: 12 passed, 0 failed,
                                  31 minutes while two sign-off runs shared the machine
ci-3                e743486       ``make ci`` in a fresh clone with an empty HOME: 12 passed, 0 failed
ci-4                d95867a       ``make ci`` in a fresh clone with an empty HOME: 12 passed, 0 failed,
                                  28 minutes while the top's sign-off run shared the machine
ci-5                62eecc4       ``make ci`` in a fresh clone with an empty HOME, coverage at every
                                  level and independent steps side by side: 12 passed, 0 failed,
                                  19 minutes while two sign-off runs and a trial build shared the machine
ci-6                1ab9e05       ``make ci`` in a fresh clone with an empty HOME: 12 passed, 0 failed,
                                  16.5 minutes, the lane's placement the longest step (12.5 minutes)
ci-7                c9c9164       ``make ci`` in a fresh clone with an empty HOME, on the working tree of
                                  this commit before it was made: 12 passed, 0 failed, 17 minutes
                                  while a trial build of the top shared the machine
ci-8                f5cef5e       ``make ci`` in a fresh clone with an empty HOME, with the result latency
                                  check: 13 passed, 0 failed, 24 minutes on a loaded machine
ci-9                7b9957d       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  27 minutes beside the full build route-4
ci-10               a57cb2e       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  18 minutes
ci-11               cde6376       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  18 minutes
ci-12               6272a2e       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  22 minutes beside a partition sign-off
ci-13               e86df50       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  17 minutes beside the full build route-6
ci-14               d3edf2a       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  20 minutes beside the end of route-6 and two top trials
ci-15               e64e496       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  19 minutes beside a lane build and two top trials
ci-16               a7b82a4       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  25 minutes beside the release build
ci-17               6465c82       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  29 minutes beside the release build's last sign-off runs
ci-26               b499c36       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside the lane's ECO trials
ci-27               850a811       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside a manager ECO trial
ci-28               57dd424       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside the release build route-12
ci-29               e1475d4       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed
function-2          59f5e5d       four faults, each with a bench test that fails before its mend and
                                  passes after (function-2)
settle-chain-1      64d925b       ``make settle-misses``: 64-byte rows 24 bytes into a line against
                                  '%Complaints%' 5.97 cycles a row in each lane (bound 5), with three
                                  CHAIN segments 8.00 (bound 7); the two controls 4.98 (5) and 6.00
                                  (6); every match bit right
ci-30               84e028b       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside the build route-14
ci-31               47c5790       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside route-14's release bars
mutant-proofs-1     bf7dfb0       ``scripts/mutant_proof.py``: 7 cases, 0 missed; freed_keeps_in_use
                                  proved again with the lemma of the resumed chain test, under the
                                  interface's 16-segment rule; bank_restored_bit3 UNDECIDED after
                                  1800 s, as expected
respin-compare-1    7b9957d       ``make -f eco/eco.mk`` and ``compare`` in a fresh clone: model checks
                                  pass; not_like, NOT with parity and early_exit fail on the frozen RTL
                                  and pass on the patched one (respin-1)
ci-32               0429360       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside the lane's flow of route-15
ci-33               ee34e97       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed
settle-chain-2      48062a1       rate run's settle_chain chunks 4.02 to 6.95 cycles a row against
                                  bounds of 5 to 8 (5.97 to 9.91 before the mend); ``make settle-bound``
                                  0 of 18,872 rows over; synthesized lane 4,340 um2, 46.7% at
                                  floorplan; eco compare and step model equal to the lanes' steps
rate-chunks-1       f8b98f7       chunk_rate parts at 64.000 in values and rows (13 of 15 parts fail
                                  on 6c24025); ``make settle-bound`` 0 of 20,869 rows over (160 before);
                                  all parts with their turns 63.308, ``make chunk-turns`` fails (listed);
                                  synthesized lane 4,358.8 um2, manager 2,823.2 um2
respin-compare-2    8bdddde       ``make -f eco/eco.mk model compare``: model checks pass; not_like,
                                  NOT with parity and early_exit fail on the frozen RTL and pass on the
                                  patched one; the lanes take the model's 6,253 steps
ci-34               9661fde       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside the partitions' flows of route-16
ci-35               88dd2a0       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside the partitions' flows of route-16
ci-36               21cb60d       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed,
                                  beside route-16's top and respin lane flows
mutant-proofs-2     e6b976b       ``scripts/mutant_proof.py`` on the four changed cases: 0 missed;
                                  last_batch_bit0 killed by ``+test=workload`` (route-16)
mutant-proofs-3     5d4b27f       ``scripts/mutant_proof.py``, all seven cases: 0 missed; alone beside
                                  the release bars freed_keeps_in_use stops UNDECIDED on equal design
                                  files (route-16, listed)
release-16          e6b976b       ``make release`` on route-16: lane and manager PASS, 29 checks; the
                                  rest fail only on listed faults of the check; record passes in all five
mutant-proofs-4     5d4b27f       freed_keeps_in_use alone beside 14 spinning processes (load average
                                  14.5): PROVED in 446 s (route-16)
ci-37               c6b10b4       ``make ci`` in a fresh clone with an empty HOME: 13 passed, 0 failed
==================  ============  ===================================================================

.. [#] From here on the area is sign-off's cell area of the final database.
   Route-13's top failed sign-off on slew and a well (record route-13).

.. [#] The respin's metal-only flow alone on copies of route-14's lane, top
   and manager databases, 2 threads, and ``signoff run
   signoff/pme_lane_respin.toml`` on its final database (respin-5). It fails
   only on the pending row of route-14's setup miss, which no path meets any
   more.

.. [#] The head's RTL, built from synthesis in the working tree: the
   partitions with the stages of ``make signoff`` run by hand, the lane's
   tree stage at 88dd2a0 and its ECO on at bbf010c; then ``make signoff
   SIGNOFF_FLAGS=--record`` at 69a6a16, whose ECO stage rewrote the same
   partition databases and rebuilt the top's. The lane and the manager
   pass sign-off, the top and the respin lane are open only on listed
   faults of the check; flat ``clk`` skew 105.8 ps at SS fails (route-16).

.. [#] With the testbench as it stood at that time, which is committed with it.

.. [#] With the finished testbench, which is committed next; the top level's
   four survivors sit in the lane and in the APB side's reset synchronizer.
