# Vimbara-PME

The PME is a four-lane SQL LIKE pattern-match engine for ASAP7 at 900 MHz.
It takes a string column as Arrow offsets and values on two AXI4-Stream inputs
(128 and 512 bits), matches every row against one precompiled pattern, and
returns one match bit per row, in row order, as 64-bit bitmap words. A lane
manager partition cuts the rows into batches of up to 4 KB and deals them to
four match lane partitions, each of which tests the current pattern segment at
32 byte offsets a cycle. Software loads patterns and reads counters over APB.

<img src="runs/pme_top_route_small.png" alt="routed top level" width="120" align="right">

The picture shows the routed top: lanes 0 to 3 from north to south, the
manager in the middle band with the out stage east of it, and the APB band
along the south edge. The light lines over the partitions are the top's M7
wires and straps, the only layer on which it may cross them, and the dark
bands are the channels that hold the top's own cells.

**Status (end of session, route-17): `make signoff SIGNOFF_FLAGS=--record`
at 3061a62 rebuilt the manager's ECO (five late clock balance buffers taken
out), gave the partitions' views a 150 ps budget on `rst_n`, and rebuilt the
top.** Lane and manager: SIGNOFF PASS, 28 checks each (lane setup +3.4 ps,
hold +2.4 ps FF; manager +22.3 / +8.2 ps). Top: 27 passed, FAIL on one slew
pin (`request_wdata[15]$_DFF_P_/D`, 330 ps at SS, limit 320; listed) and
OPEN on the drop check's point load (tool); setup +46.4 ps, hold +8.4 ps FF.
Respin lane OPEN (frozen, tool); respin top FAIL on the same slew pin.
Flat timing (scripts/flat_timing.tcl on route-17): `clk` skew 94.1 ps at SS
and 93.9 at FF (pass; route-16 105.8), insertion 581.0 ps, setup +3.2 ps,
hold +21.2 ps SS / +2.4 ps FF; it still fails the partition-pin slew (46
pins, worst 663.3 ps) and the plan's window checks. Mutant proofs: 0 missed
(one assertion per comparison, 8053252). `make ci` in a fresh clone of
3061a62 with an empty HOME: 13 passed, 0 failed (1181 s). The chunk turns
stay a listed miss with a new failing test (`make chunk-turns`,
`runs/chunk-turns-1.rst`). A clean-checkout build of ecff642 reproduced the
manager byte for byte but not the lane (its tree stage differs from run to
run at 6 threads), whose ECO then left five FF slew pins at 320.6 to 321.1
ps; 3061a62 upsizes such drivers, but its rerun on that lane was stopped by
the memory limit and not repeated. Records route-17 and the README's tables
below are not yet rewritten from route-16.

**Status: route-16 (`runs/route-16.rst`) is the layout of the head's RTL,
built and signed off by `make signoff SIGNOFF_FLAGS=--record` at 69a6a16.**
The lane and the manager pass sign-off, 28 checks each. The top passes 28
checks and is open only on the drop check, which loads each partition at one
point (a fault of the check, listed). The second stepping's lane passes 28
checks and is open only on the frozen check's count of new M1 vias, and its
top only on that check's stop on its own database, the same drop check, and
the levels and goals items that follow from them (faults of the check,
listed). Release 1.2 is the earlier build route-14 (`runs/route-14.rst`) of
b4131d5; route-16 lays out the RTL mends since then: the lane's first window
at the row's first word and the group test (settle-chain-2), the lane's early
read of the ring, the batch cutter's lane choice and null tail drop
(`runs/rate-chunks-1.rst`), and the second stepping's fixed NOT LIKE taps
(respin-5). Figures below come from route-16 unless a row names another run.
The commits after 69a6a16 change no flow input, only the mutant proof
script and its cases, the records, the pending list and documents, so
route-16's layout and figures are those of the head.

At f7e33c8, `make signoff` failed the lane's and the respin lane's clock
slew check at TT (three pins at 64.6 ps, limit 60) and their record check,
whose figures were route-14's. In route-16 the lane's worst clock pin reads
58.3 ps at TT, and the record rows in `runs/signoff.csv` are those of its
`--record` runs; `make release`, which compares them, passes the record
check at every level. Under the release bars the lane and the manager pass
(29 checks each) and the other three runs fail only on the listed faults of
the check. `make signoff` still exits with an error, since the top and the
second stepping are not SIGNOFF PASS, flat timing fails, and its proof step
left one mutant case undecided, each on listed items.

| Run | Sign-off | What is open |
|---|---|---|
| `pme_lane` | **SIGNOFF PASS**, 28 checks | nothing |
| `pme_manager` | **SIGNOFF PASS**, 28 checks | nothing; its sign-off stands for both revisions |
| `pme_top` | SIGNOFF OPEN, 28 checks passed; open: ir | the drop check's point load (a fault of the check) |
| `pme_lane_respin` | SIGNOFF OPEN, 28 checks passed; open: frozen | the frozen check's M1 via count, 38 new VIA12s on spare pins (a fault of the check) |
| `pme_top_respin` | SIGNOFF OPEN, 26 checks passed; open: frozen, ir, levels, goals | the frozen check's stop on the top's own database, which is the base's, and the drop check's point load (faults of the check); levels reads the respin lane's OPEN, and goals the figures that the stopped frozen check would measure |

Every level passes LVS, the DRC deck, the router's checks, equivalence
(the respin lane against the patched RTL's synthesis too), the bench,
gate-level runs, coverage and mutants. The respin's XOR through M1 passes
for the lane (19 layers) and the top (20 layers), and fails on the bad
input (101 differences), as it must. The project's own checks pass the
scan shift of every chain, the floorplan checks of every final database,
the top's drop with distributed partition loads, the drop shares, the views'
clock latency at SS, FF and TT, the result latency and the four-state reset
check. Flat timing passes setup and hold at SS and FF, shift mode, the
insertion cap and the skew of `pclk` and of `clk` at FF. It fails the
specification's `clk` skew at SS (105.8 ps with the derates, limit 100; 99.3
ps in route-14), its slew check across the partition pins (49 pins at SS,
worst 879.2 ps) and the plan's own clock window checks, each listed.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | sign-off: lane +3.4 ps, manager +22.3 ps, top +51.4 ps, respin lane +3.4 ps (all pass). Flat across all levels +3.4 ps (pass) | [route-16](runs/route-16.rst) |
| Hold at SS and FF, 8 ps uncertainty | sign-off: lane +2.4 ps, manager +8.2 ps, top +7.7 ps, respin lane +1.8 ps, all at FF (pass). Flat +21.2 ps at SS and +2.4 ps at FF (pass) | [route-16](runs/route-16.rst) |
| APB clock 100 MHz, scan shift 100 MHz | flat shift mode passes: setup +457.5 ps at SS, hold +8.2 ps at FF; every scan chain shifts at every level | [route-16](runs/route-16.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; port registers from their mean at SS: lane 10.8 ps, manager 15.7 ps, top 9.8 ps (clk) and 35.5 ps (pclk), all pass (limits 55.5 and 500) | [route-16](runs/route-16.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | flat with the derates: `clk` latest 592.2 ps at SS (pass), skew 105.8 ps at SS (**fails**, listed) and 91.2 ps at FF; `pclk` latest 257.8 ps, skew 84.5 ps at SS (pass). Every clock pin between 512.0 and 564.0 ps nominal (plan 510 to 550). The partitions' trees 287.0 to 330.0 ps after their pins (plan 280 to 310); the top's pins at 226.8 to 234.0 ps (plan 230 to 240) | [route-16](runs/route-16.rst) |
| SLVT at most 32% of cells | routed: lane 8.3%, manager 2.2%, top 3.5%, the whole block 7.2% with each partition counted per instance | [route-16](runs/route-16.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000), 105,229 um², held at the frozen figure | [route-16](runs/route-16.rst) |
| Starting utilization 46% lanes, 52% manager | on the frozen floorplans: lane 47.5%, manager 53.7% of the free core (65.0% and 72.5% with macros) | [route-16](runs/route-16.rst) |
| Channels at most 12 um | 8.35 to 8.39 um | [route-16](runs/route-16.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [route-16](runs/route-16.rst) |
| Layers: partitions to M6, top to M7 | routed so at every level; sign-off routing passes at every level | [route-16](runs/route-16.rst) |
| Static IR drop within 3% per rail (1% a partition, 2% the top) | lane 0.83% and manager 0.82% (pass); top by the own check with each partition's current at its feed crossings 10.10 mV VDD (1.60%) and 9.67 mV VSS (1.53%); the shares add to 2.43%. The sign-off check reads 9.34% and 9.06% at the top because it loads each partition at one point (a fault of the check, listed) | [route-16](runs/route-16.rst) |
| Spare cells at least 2%, within 20 um | routed: lane 2.13% (15.8 um), manager 2.42% (16.6 um); every spare flop on a working leaf and a chain | [route-16](runs/route-16.rst) |
| 64 bytes per cycle on 64-byte rows | RTL at f8b98f7: 64.0 in values taken and rows answered on runs of chunks of at least four rows (512 rows aligned and 8, 24 and 56 bytes into a line, 65, 68 and 72 rows, 64 and 4 in turn, 4, 4, 4 and 65 in turn, an 8-byte row and 64, chunks ending on a null row off the grid), each part timed over its second half; the workload with null rows 64.0. Over all parts together with the turns between them 63.3: the turn from 64-row batches into chunks of five rows costs about 200 cycles once (listed). Chunks of one, two and three rows run at about 24, 41 and 55 bytes a cycle. This RTL is route-16's; its sign-off bench reads 64 bytes a cycle at every level | [rate-chunks-1](runs/rate-chunks-1.rst) |
| A row of n bytes and s segments settles in at most ceil(n/32)+s+1 cycles | RTL at f8b98f7, `make settle-bound`, each row from its load to its decision with its own ring waits: 0 of 20,869 rows of up to 64 bytes over (160 before the early read). The gap between the decision before a row and its load is reported, not judged: after a row decided early it is 1 to 3 cycles, and up to 6 after a row decided without a window or a change of batch. The rate run's settle_chain chunks take 4.02 to 6.95 cycles a row against bounds of 5 to 8. Rows over 64 bytes with a chained piece and a false head hit can exceed it (the plan's listed miss): the plan's 128-byte example takes 8 (bound 7), `'%aaaaaaaab%'` on 256 bytes 16 (bound 11). This RTL is route-16's | [rate-chunks-1](runs/rate-chunks-1.rst), [settle-chain-2](runs/settle-chain-2.rst) |
| Result word at most six cycles after its decision | every clean word in 5 cycles in every bench run on the RTL (scripts/latency_check.sh) | [ci-30](runs/runs.rst) |
| Cells: lane 24,000, manager 18,000, top 9,000 (estimates) | synthesized: lane 30,300, manager 20,641, top 6,430 | [route-16](runs/route-16.rst) |
| Coverage 90% of lines and branches | lane 98.8% and 98.7%, manager 99.7% and 99.8%, top 99.3% and 99.1% | [route-16](runs/route-16.rst) |
| Mutants 26 of 30 and 14 of 20 in control | lane 28 and 20, manager 28 and 19, top 28 and 17 | [route-16](runs/route-16.rst) |

All timing rests on the SRAMs' typical-only views with a 10% derate, so the
figures are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
tables (`doc/design_review.rst`, including the review of the revised clock
plan), the reference model and its check against SQLite, the RTL of every
unit at full size, frozen, with a testbench that passes every run at every
level on the RTL and the netlists, coverage and mutation checks over their
bars, the end-to-end result latency in every run (5 cycles, limit 6),
constraints by level and mode, and the flow from synthesis to GDS at every
level. Every level passes LVS, the DRC deck and the router's checks, and
each partition's Liberty views carry its clock insertion delay exactly at
SS, FF and TT (`scripts/view_latency.tcl`). `make signoff` runs the whole
of it from a clean checkout, both revisions included, and `make release`
applies the release bars at every level after it.

The hand-off views are build outputs, written by `make
handoff` into `build/handoff` for the base and by `make handoff
HANDOFF_BUILD=build/respin` into `build/handoff_respin` for the second
stepping, one folder for each of `pme_top`, `pme_manager` and `pme_lane`:
GDS, the LEF abstract, Liberty at SS, TT and FF (each corner in a session
of its own, without a driving cell), the netlist with and without physical
cells, SPEF for each corner, and the SDC of each mode. `doc/integration.rst`
describes them. Every ECO script and patch in the tree is part of the
build; none was retired with this layout.

Open, each listed in `signoff/pending` with its figure:
- the specification's `clk` skew in flat timing: 105.8 ps at SS with the
  derates against 100 (route-14: 99.3 ps). The manager's tree now reaches
  its latest register, `u_values_staging.hold1[194]`, 330.0 ps after its
  pin (in route-14 every partition's tree was within 319.5 ps), 592.2 ps with the derates at the top, against
  the top's `cfg_pat_data` registers at 486.4 ps with the early derate.
  The manager's own registers span 492.5 to 592.2 ps with the derates, so
  an earlier aim for its pin in the top's trim could reach about 98.9 ps at
  best (an estimate from route-16's flat clock window, not built); the mend
  with margin lies in the manager's tree. Not tried;
- the rate over the turn from 64-row batches into a run of chunks of four
  or five rows (`make chunk-turns`): each kind of chunk runs at 64.0, but
  the turn holds the values for about 200 cycles once, because the
  collector takes one bit a cycle in batch order and its lane order queue
  and the lanes' result buffers fill with short batches behind the long
  ones. All parts of the bench's chunk_rate case together run at 63.3.
  A deeper queue alone (32 or 128 entries, a trial) still loses 95 cycles;
- flat slew across the partition pins: 49 pins over the 320 ps limit at SS
  (21 at FF), worst 879.2 ps at `u_lane3/input166/A`. They sit on the
  lanes' input nets, where a pipe register's inverter in the top drives the
  same input of two lanes and each lane's port net runs to a hold buffer
  ahead of its input buffer, and on pipe registers behind manager outputs.
  Neither level's own sign-off reads them, because the partitions drive
  their inputs from an ideal BUFx4 and the top reads the partitions' pin
  capacitance and views. No fix has been tried; the next is a transition
  budget at every partition input with a matching limit at the top
  (`runs/eco-5.rst`);
- the plan's own clock checks in flat timing, while the specification's
  insertion cap passes: the window (512.0 to 564.0 ps nominal against 510
  to 550), the partitions' trees (287.0 to 330.0 ps after their pins,
  spreads of 31.5 to 40.8 ps, against 280 to 310) and the top's pins
  (226.8 to 234.0 ps against 230 to 240), after three reworks of the
  partitions' trees (`runs/clock-2.rst` to `runs/clock-4.rst`) and two of
  the top's tree (`runs/clock-1.rst`, `runs/top-3.rst`);
- faults of the sign-off command, each with the smallest own check standing
  in: the drop check's point load of each partition at the top
  (`scripts/top_drop.tcl`), the frozen check's count of new M1 vias at the
  respin lane and its stop on the respin top's database
  (`scripts/gds_xor.py`); they were tried again with signoff 1.6d in
  route-16 and read as before (9.34% and 9.06% at the top, 38 VIA12s at the
  respin lane);
- a weakness of the layout: small margins that a rebuild can move. The
  lane's worst clock pin reads 58.3 ps of slew at TT against 60, on a leaf
  whose three spare flops hang 40 um from its buffer: the tree stage joins a
  spare flop to the free-running leaf whose buffer is nearest, and the
  ECO's faster threshold on that buffer brings it from 60.4 ps to within
  the limit; the tree stage's choice is not mended. The top's worst signal
  slew is 319.0 ps at SS (limit 320), the respin lane's hold at FF +1.8 ps,
  the lane's +2.4 ps and the flat hold at FF +2.4 ps;
- a weakness of the flow: the top's tree stage gives databases of the same
  content but with objects in another order from run to run at 6 threads,
  so its figures can differ by a few ps between builds of one commit
  (`runs/route-8.rst`);
- a weakness of the flow: the router's detours near the partitions, which
  set the scan inputs' paths in trials E2 to H of top-3, have no found
  cause. In route-11 a scan feed net over the manager took such a detour,
  and in route-13's trial the ECO's buffer at a manager pin routed its net
  around the manager on M2 and M3 (240 um) and left one pin at 427 ps of
  slew (`runs/route-13.rst`). Route-16's ECO buffered no such pin;
- the project's mutant proofs: `freed_keeps_in_use`'s port comparison by
  ABC's PDR gives different verdicts on equal design files. It was
  undecided after 1800 s in four runs beside sign-off or release runs (both
  `make signoff` runs among them) and proved in 446 to 458 s in three
  others, one of them beside 14 spinning processes. PDR's anytime schedule, which
  shares wall-clock time among the outputs, is the likely cause, not
  confirmed. The next step, not tried, is an invariant that pairs the two
  copies' `in_use` and `valid` bits, proved by k-induction. The other six
  cases meet their expected verdicts (`last_batch_bit0` killed by the
  chunk_rate case since e6b976b);
- a weakness of the lane (design review, L6): a row whose last half-line
  is a kept early read loads a cycle later than it could, because the
  readiness check sees that slot's lap bit only in the next cycle. No row
  exceeds the settle bound and no rate figure moves, but the gaps before
  row loads in settle_after come to 1,913 cycles where 1,408 would do. Not
  mended, so that the layout of route-16 stays of the RTL it was begun on;
- a weakness of the rate tests: with random null rows at random offsets
  the rows answered over the middle of a scratch run came to 63.3 to 63.7
  bytes a cycle while the values ran at 64.0; whether that is lag that
  settles or a loss was not found (`runs/rate-chunks-1.rst`).

Closed in route-16: the lane's and the respin lane's clock slew at TT
(58.3 ps), their record check, the respin lane's setup (+3.4 ps; -7.8 ps
in route-14), the SS run of the views' clock latency check, and the top's
slew pin of its first route-16 build (`hold2548/A`, 320.9 ps, mended by the
ECO's threshold swap on the extracted wires). Closed in route-14: the top's
slew and well faults of route-13. Closed in route-12: flat setup at SS and
the top's slew pins of route-11 (`runs/eco-5.rst`).

## RTL freeze

The RTL is frozen at commit 3aa5fcb. From there on an RTL change needs a
reason from a report, a review or a failing test, and the commit that makes
it names that reason. The die area that the specification's utilizations give
from the frozen RTL's synthesis is 229.392 x 458.730 um (105,229 um²), derived
in the plan under Sizes and floorplan, and the flow holds both partitions'
outlines at it. Coverage is measured in CI from the freeze on.

## Building

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus, KLayout's Python
module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make model` | checks the reference model against SQLite and regenerates `tests/cases` for comparison |
| `make -f flow/flow.mk place LEVEL=pme_lane` | synthesis through placement and timing of one level (`pme_lane`, `pme_manager`, `pme_top`) |
| `make -f flow/flow.mk route LEVEL=pme_lane` | through routing, fill and GDS; `abstract` adds a partition's LEF and Liberty views |
| `make signoff` | every level to GDS, `signoff run` at every level, the project's own checks, then the respin's metal-only change, its XOR and its sign-off runs (hours; outside CI) |
| `make handoff` | the hand-off views of every level from the final databases into `build/handoff` |
| `make -f eco/eco.mk` and `make -f eco/eco.mk compare` | the respin's patched copy of the sources, its model checks, and its new tests on both RTLs |
| `make -f flow/respin.mk` | the respin's metal-only change on the routed lane, its views, the respin top, their GDS and the XOR through M1 |
| `make pictures` | renders each placed level to `build/pictures` |
| `make ci` | the test command: model, lane placement, floorplan check, the result latency check, `signoff run --only lock,design,bench,coverage,mutants` and `--early` at every level |

`build/` is where every result goes; make it a link to a cache folder if you
like. A stage reruns when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `top`, `manager`, `lane` and `common` units; `macros/` the SRAM models |
| `tb/` | the self-checking top-level testbench |
| `model/` | reference model, its check and the case generator |
| `tests/cases/` | generated test cases, and bad inputs for each of the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | one Yosys or OpenROAD script per stage, settings per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off tool |
| `scripts/` | CI checks; the project's own checks (floorplan and final database, scan shift simulation, flat timing and clock window, the top's drop with distributed partition loads, drop shares, four-state reset check); feed points; layout pictures |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | the table of runs, their records and pictures |
