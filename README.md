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

**Status: release 1.2 is the last finished layout; the layout of the head,
route-16, is being built.** Release 1.2 is the build route-14
(`runs/route-14.rst`) of b4131d5. It lacks every RTL mend since: the lane's
first window at the row's first word and the group test (settle-chain-2),
the lane's early read of the ring, and the batch cutter's lane choice and
null tail drop (`runs/rate-chunks-1.rst`), and the second stepping's fixed
NOT LIKE taps (respin-5). Route-16 is the build of the head's RTL, with
the steps of `make signoff SIGNOFF_FLAGS=--record`, from synthesis at every
level. At f7e33c8 that build failed the lane's clock slew check at TT (three
pins at 64.6 ps, limit 60) and the record check of the lane and the respin
lane, whose recorded figures were route-14's. The lane's tree stage now
splits a leaf whose clock pins see more than 60 ps at SS, and its ECO gives
a clock buffer whose pins see more than 58.5 ps at TT a stronger master
(bbf010c). In route-16 (`runs/route-16.rst`) the lane and the manager of
the head's RTL pass sign-off, 28 checks each, the lane's worst clock pin at
58.3 ps at TT. The second stepping's lane and the top were still being
built when this was written, so the respin lane's rows of
`runs/signoff.csv` are still route-14's and its record check fails until
its own run records them. The top's first build stopped at its trim stage,
which asked its partition views for TT (mended in 0347dbd). Figures of route-14 below are of
b4131d5's RTL; figures that name rate-chunks-1 are of the head's RTL.

The lane and the manager are signed off. The top passes every check but
the drop check, which loads each partition at one point (a fault of the
check, listed). The second stepping is not signed off: its lane misses
setup by 7.8 ps at SS on a path that the NOT LIKE change loads. What is
open stands in `signoff/pending` with its figure and cause: that setup
miss, faults of the sign-off command itself (that drop check, and the
frozen check's M1 via count at the respin lane and its stop at the respin
top), in the project's own flat timing the slew across the partition pins
and the plan's own clock window checks, the SS run of the project's check
of the views' clock latency, which stopped with an error. The settle bound
on rows of up to 64 bytes, which route-14's lane missed on two kinds of
rows, is mended in the RTL but not yet laid out.

| Run | Sign-off | Release bars | What is open |
|---|---|---|---|
| `pme_lane` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks | nothing |
| `pme_manager` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks | nothing; its sign-off stands for both revisions |
| `pme_top` | SIGNOFF OPEN, 27 checks passed | not finished when this was recorded | the drop check's point load (a fault of the check) |
| `pme_lane_respin` | SIGNOFF FAIL, 26 checks passed; failed: slack; open: frozen | not finished when this was recorded | setup -7.8 ps at one path that the NOT LIKE change loads, and the frozen check's M1 via count (a fault of the check) |
| `pme_top_respin` | SIGNOFF FAIL, 25 checks passed; failed: levels (the respin lane); open: frozen, ir, goals | not finished when this was recorded | the drop check's point load and the frozen check's stop on the top's own database, which is the base's (faults of the check); the respin lane's open items |

Route-14 closes the top's two faults of route-13 (`runs/route-13.rst`):
the scan enables of the pipe rows, now repaired to a fanout of 20, and an
n-well without a tap under the manager, whose open row stretch is now
blocked. The manager's clock pin now aims at 231 ps like the lanes', which
brought the flat `clk` skew from 111.7 ps (route-13) to 99.3 ps.

Every level passes LVS, the DRC deck, the router's checks, equivalence
(the respin lane against the patched RTL's synthesis too), the bench,
gate-level runs, coverage and mutants. The respin's XOR through M1 passes
for the lane (19 layers) and the top (20 layers), and fails on the bad
input (101 differences), as it must. The project's own checks pass the
scan shift of every chain, the floorplan checks of every final database,
the top's drop with distributed partition loads, the drop shares, the result
latency and the four-state reset check. The views' clock latency passes at TT and FF, and its SS run stopped with an STA error (listed). Flat timing passes setup and hold at SS and FF, shift mode,
the insertion cap and the skew of both clocks (`clk` 99.3 ps at SS and
81.9 ps at FF, `pclk` 99.0 ps at SS). It fails its slew check across the
partition pins (19 pins at SS, worst 657.6 ps) and the plan's own clock
window checks. Figures below come from route-14 unless a row names another
run.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | sign-off: lane +5.0 ps, manager +16.7 ps, top +81.8 ps (all pass); respin lane -7.8 ps (fails, listed). Flat across all levels +5.0 ps (pass) | [route-14](runs/route-14.rst) |
| Hold at SS and FF, 8 ps uncertainty | sign-off: lane +0.1 ps, manager +8.0 ps, top +8.2 ps, respin lane +0.1 ps, all at FF (pass). Flat +17.3 ps at SS and +0.1 ps at FF (pass) | [route-14](runs/route-14.rst) |
| APB clock 100 MHz, scan shift 100 MHz | flat shift mode passes: setup +478.6 ps at SS, hold +6.5 ps at FF; every scan chain shifts at every level | [route-14](runs/route-14.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; port registers from their mean at SS: lane 12.6 ps, manager 13.8 ps, top 7.7 ps (clk) and 24.8 ps (pclk), all pass (limits 55.5 and 500). The out stage meets its `m_res_tready` budget (+16.1 ps) | [route-8](runs/route-8.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | flat with the derates: `clk` latest 579.9 ps at SS, skew 99.3 ps at SS and 81.9 ps at FF; `pclk` latest 257.7 ps, skew 99.0 ps at SS (all pass). Every clock pin between 505.8 and 552.3 ps nominal (plan 510 to 550). The partitions' trees 282.4 to 319.5 ps after their pins (plan 280 to 310); the top's pins at 221.7 to 234.6 ps (plan 230 to 240) | [route-14](runs/route-14.rst) |
| SLVT at most 32% of cells | routed: lane 12.7%, manager 2.5%, top 3.3%, the whole block 10.8% with each partition counted per instance | [route-14](runs/route-14.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000), 105,229 um², held at the frozen figure | [route-8](runs/route-8.rst) |
| Starting utilization 46% lanes, 52% manager | synthesized, on the frozen floorplans: lane 45.7%, manager 53.2% (64.0% and 72.4% with macros) | [route-14](runs/route-14.rst) |
| Channels at most 12 um | 8.35 to 8.39 um | [route-14](runs/route-14.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [route-14](runs/route-14.rst) |
| Layers: partitions to M6, top to M7 | routed so at every level; sign-off routing passes at every level | [route-14](runs/route-14.rst) |
| Static IR drop within 3% per rail (1% a partition, 2% the top) | lane 0.83% and manager 0.82% (pass); top by the own check with each partition's current at its feed crossings 10.12 mV VDD (1.61%) and 9.30 mV VSS (1.48%); the shares add to 2.44%. The sign-off check reads 9.36% and 9.07% at the top because it loads each partition at one point (a fault of the check, listed) | [route-14](runs/route-14.rst) |
| Spare cells at least 2%, within 20 um | routed: lane 2.19% (15.8 um), manager 2.36% (16.6 um); every spare flop on a working leaf and a chain | [route-14](runs/route-14.rst) |
| 64 bytes per cycle on 64-byte rows | RTL at f8b98f7: 64.0 in values taken and rows answered on runs of chunks of at least four rows (512 rows aligned and 8, 24 and 56 bytes into a line, 65, 68 and 72 rows, 64 and 4 in turn, 4, 4, 4 and 65 in turn, an 8-byte row and 64, chunks ending on a null row off the grid), each part timed over its second half; the workload with null rows 64.0. Over all parts together with the turns between them 63.3: the turn from 64-row batches into chunks of five rows costs about 200 cycles once (listed). Chunks of one, two and three rows run at about 24, 41 and 55 bytes a cycle. Not yet laid out | [rate-chunks-1](runs/rate-chunks-1.rst) |
| A row of n bytes and s segments settles in at most ceil(n/32)+s+1 cycles | RTL at f8b98f7, `make settle-bound`, each row from its load to its decision with its own ring waits: 0 of 20,869 rows of up to 64 bytes over (160 before the early read). The gap between the decision before a row and its load is reported, not judged: after a row decided early it is 1 to 3 cycles, and up to 6 after a row decided without a window or a change of batch. The rate run's settle_chain chunks take 4.02 to 6.95 cycles a row against bounds of 5 to 8. Rows over 64 bytes with a chained piece and a false head hit can exceed it (the plan's listed miss): the plan's 128-byte example takes 8 (bound 7), `'%aaaaaaaab%'` on 256 bytes 16 (bound 11). Not yet laid out | [rate-chunks-1](runs/rate-chunks-1.rst), [settle-chain-2](runs/settle-chain-2.rst) |
| Result word at most six cycles after its decision | every clean word in 5 cycles in every bench run on the RTL (scripts/latency_check.sh) | [ci-30](runs/runs.rst) |
| Cells: lane 24,000, manager 18,000, top 9,000 (estimates) | route-16 (bbf010c): lane 30,300, manager 20,641; route-14 (b4131d5): 29,037, 20,350 and 6,430 | [route-16](runs/route-16.rst), [route-14](runs/route-14.rst) |
| Coverage 90% of lines and branches | lane 99.4% and 99.2%, manager 99.7% and 99.8%, top 99.5% and 99.3% | [route-14](runs/route-14.rst) |
| Mutants 26 of 30 and 14 of 20 in control | lane 28 and 20, manager 28 and 20, top 28 and 18 | [route-14](runs/route-14.rst) |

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

The hand-off views of release 1.2 are build outputs, written by `make
handoff` into `build/handoff` for the base and by `make handoff
HANDOFF_BUILD=build/respin` into `build/handoff_respin` for the second
stepping, one folder for each of `pme_top`, `pme_manager` and `pme_lane`:
GDS, the LEF abstract, Liberty at SS, TT and FF (each corner in a session
of its own, without a driving cell), the netlist with and without physical
cells, SPEF for each corner, and the SDC of each mode. `doc/integration.rst`
describes them. Every ECO script and patch in the tree is part of the
build; none was retired with this layout.

Open, each listed in `signoff/pending` with its figure:
- the second stepping's lane missed setup by 7.8 ps at SS in route-14,
  because the NOT LIKE change hung a spare inverter and a spare AOI22 on the
  output net of the fetcher's `info_head[1]`, which also starts a window
  path. The respin script now takes each value from the branch of its
  register with the most setup slack and checks the touched paths after
  each change; on route-14's lane that gives +4.7 ps (record respin-5). The
  new layout has not been through it yet;
- the rate over the turn from 64-row batches into a run of chunks of four
  or five rows (`make chunk-turns`): each kind of chunk runs at 64.0, but
  the turn holds the values for about 200 cycles once, because the
  collector takes one bit a cycle in batch order and its lane order queue
  and the lanes' result buffers fill with short batches behind the long
  ones. All parts of the bench's chunk_rate case together run at 63.3.
  A deeper queue alone (32 or 128 entries, a trial) still loses 95 cycles;
- the layout of the head: route-16's lane and manager pass sign-off
  (`runs/route-16.rst`); its top, the second stepping and the release bars
  had not finished, and the respin lane's recorded figures are route-14's,
  so its record check fails (synthesized cells, cell area and timed
  endpoints more than 2% off) until a run with `--record` renews them. The lane's worst clock pin reads 58.3 ps of slew at TT
  against the limit of 60, on a leaf whose three spare flops hang 40 um
  from its buffer: the tree stage joins a spare flop to the free-running
  leaf whose buffer is nearest, and the ECO's faster threshold on that
  buffer brings it from 60.4 ps to within the limit. The tree stage's
  choice is not mended;
- flat slew across the partition pins: 19 pins over the 320 ps limit at SS
  (7 at FF), worst 657.6 ps at a lane's input hold buffer. They sit on the
  lanes' input nets, where a pipe register's inverter in the top drives the
  same input of two lanes and each lane's port net runs to a hold buffer
  ahead of its input buffer, and on pipe registers behind manager outputs.
  Neither level's own sign-off reads them, because the partitions drive
  their inputs from an ideal BUFx4 and the top reads the partitions' pin
  capacitance and views. No fix has been tried; the next is a transition
  budget at every partition input with a matching limit at the top
  (`runs/eco-5.rst`);
- the plan's own clock checks in flat timing, while the specification's
  cap and skew pass: the window (505.8 to 552.3 ps nominal against 510 to
  550), the partitions' trees (spreads of 31.0 to 37.0 ps against 30) and
  the top's pins (221.7 to 234.6 ps against 230 to 240), after three
  reworks of the partitions' trees (`runs/clock-2.rst` to
  `runs/clock-4.rst`) and two of the top's tree (`runs/clock-1.rst`,
  `runs/top-3.rst`). Lane 0's pin lands about 7 ps before its target,
  where the trim runs out of range;
- the project's check of the views' clock latency: its SS run stopped with
  an STA error in route-14, so the SS comparison of view and netlist was
  not made there; TT and FF pass (`runs/route-14.rst`). The cause is a list
  of ports with a reference-pin input delay, kept by the sign-off's SDC
  helper, whose stale entries survive the script's second link. The script
  now clears that list after the top's figures (95a544c), and all three
  corners pass on route-14's databases with it; the release build has not
  run it yet. The clear relies on the name of a variable inside that
  helper;
- faults of the sign-off command, each with the smallest own check standing
  in: the drop check's point load of each partition at the top
  (`scripts/top_drop.tcl`), the frozen check's count of new M1 vias at the
  respin lane and its stop on the respin top's database
  (`scripts/gds_xor.py`); they were tried again with signoff 1.6d in
  route-13 and route-14 and read as before;
- a weakness of the flow: the top's tree stage gives databases of the same
  content but with objects in another order from run to run at 6 threads,
  so its figures can differ by a few ps between builds of one commit
  (`runs/route-8.rst`). The flat `clk` skew reads 99.3 ps against its
  100 ps limit and the flat hold at FF +0.1 ps, and the lane's own hold at
  FF +0.1 ps, so any rebuild can move them;
- a weakness of the flow: the router's detours near the partitions, which
  set the scan inputs' paths in trials E2 to H of top-3, have no found
  cause. In route-11 a scan feed net over the manager took such a detour,
  and in route-13's trial the ECO's buffer at a manager pin routed its net
  around the manager on M2 and M3 (240 um) and left one pin at 427 ps of
  slew (`runs/route-13.rst`). Route-14's ECO buffered no such pin;
- a weakness of the mutant checks: at b4131d5 the project's mutant proofs
  missed two cases (the lemma of `freed_keeps_in_use`, written for the
  chain test before its mend, and `bank_restored_bit3`, which no input
  reaches), and the top's sign-off left `saved_off[0]` of lane 0 and two
  mutants of the batch cutter's `lead_open` alive. Commits ee6440e to
  bf7dfb0 add a patterns chunk and a null-row part that kill two of them,
  a proof for `lead_open`, and the mended lemma, under the interface's rule
  of at most 16 segments; their proof run misses no case (mutant-proofs-1),
  and the next sign-off run will show the mutant figures with them;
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

Closed in route-14: the top's slew and well faults of route-13 and the
flat `clk` skew (111.7 to 99.3 ps, `runs/route-13.rst`). Closed in
route-12: flat setup at SS and the top's slew pins of route-11
(`runs/eco-5.rst`).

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
