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

**Status: release 1.1, not signed off.** Release 1.1 is the build of
commit 57dd424 (route-12, `runs/route-12.rst`): `make signoff
SIGNOFF_FLAGS=--record` in route-11's clone, brought forward by `git pull`,
every flow stage at 6 threads, then `make release` for the release bars at
every level. The flow stages had been built at b0781b1, whose flow files
are those of 57dd424, and make ran them again only where their inputs had
changed by content (the ECO stages, the manager's views and the whole top).
Release 1.0 (route-11, commit 3297f40) stays as recorded.

The lane and the manager are signed off, and the top's slew, capacitance
and fanout pass. What is open stands in `signoff/pending` with its figure
and cause: faults of the sign-off command itself (the drop check's point
load at the top, the frozen check's M1 via count at the respin lane and its
stop at the respin top), and in the project's own flat timing the slew
across the partition pins and the plan's own clock window checks.

| Run | Sign-off | Release bars | What is open |
|---|---|---|---|
| `pme_lane` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks | nothing |
| `pme_manager` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks | nothing; its sign-off stands for both revisions |
| `pme_top` | SIGNOFF OPEN, 27 checks passed | FAIL (ir), 28 passed | the drop check's point load (a fault of the check) |
| `pme_lane_respin` | SIGNOFF OPEN, 27 checks passed | FAIL (frozen), 28 passed | the frozen check's M1 via count (a fault of the check) |
| `pme_top_respin` | SIGNOFF OPEN, 25 checks passed | FAIL (frozen, ir, levels, goals), 26 passed | the drop check's point load and the frozen check's stop on the top's own database, which is the base's (faults of the check); the respin lane's open item |

Route-12 closes two misses of route-11 (`runs/eco-5.rst`). The flat setup
miss at a manager clock gate (-4.5 ps) passes at +4.9 ps, because the
manager's ECO now keeps 60 ps at its stream gates' enables by threshold
swaps, which covers the top's port buffer and wire that the manager's
budget does not see. The top's slew pins (five in route-11) are gone: the
ECO moves its hold buffers beside their loads, so that long wires stay
with the path's own driver, and buffers a partition pin that is over the
limit at a far load.

Every level passes LVS, the DRC deck, the router's checks, equivalence
(the respin lane against the patched RTL's synthesis too), the bench,
gate-level runs, coverage and mutants. The respin's XOR through M1 passes
for the lane (19 layers) and the top (20 layers), and fails on the bad
input (101 differences), as it must. The project's own checks pass the
scan shift of every chain, the mutant proofs, the floorplan checks of every
final database, the top's drop with distributed partition loads, the drop
shares, the views' clock latency, the result latency and the four-state
reset check. Flat timing passes setup and hold at SS and FF, shift mode,
the insertion cap and the skew of both clocks (`clk` 99.1 ps at SS and
88.0 ps at FF, `pclk` 74.1 ps at SS). It fails its slew check across the
partition pins (25 pins at SS, worst 669.6 ps) and the plan's own clock
window checks. Figures below come from route-12 unless a row names another
run.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | sign-off: lane +4.9 ps, manager +14.6 ps, top +40.1 ps (all pass); respin lane +4.8 ps. Flat across all levels +4.9 ps (pass; route-11 missed by 4.5 ps at a manager clock gate) | [route-12](runs/route-12.rst) |
| Hold at SS and FF, 8 ps uncertainty | sign-off: lane +3.2 ps, manager +8.2 ps, top +8.6 ps, respin lane +1.8 ps, all at FF (pass). Flat +16.5 ps at SS and +3.2 ps at FF (pass) | [route-12](runs/route-12.rst) |
| APB clock 100 MHz, scan shift 100 MHz | flat shift mode passes: setup +464.0 ps at SS, hold +8.1 ps at FF; every scan chain shifts at every level | [route-12](runs/route-12.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; port registers from their mean at SS: lane 12.6 ps, manager 13.8 ps, top 7.7 ps (clk) and 24.8 ps (pclk), all pass (limits 55.5 and 500). The out stage meets its `m_res_tready` budget (+16.1 ps) | [route-8](runs/route-8.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | flat with the derates: `clk` latest 585.3 ps at SS, skew 99.1 ps at SS and 88.0 ps at FF; `pclk` latest 236.7 ps, skew 74.1 ps at SS (all pass). Every clock pin between 511.8 and 557.4 ps nominal (plan 510 to 550). The partitions' trees 274.2 to 320.9 ps after their pins (plan 280 to 310); the top's pins at 226.1 to 246.5 ps (plan 230 to 240) | [route-12](runs/route-12.rst) |
| SLVT at most 32% of cells | routed: lane 9.8%, manager 1.6%, top 3.1%, the whole block 8.3% with each partition counted per instance | [route-12](runs/route-12.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000), 105,229 um², held at the frozen figure | [route-8](runs/route-8.rst) |
| Starting utilization 46% lanes, 52% manager | synthesized, on the frozen floorplans: lane 44.9%, manager 50.3% (63.5% and 71.4% with macros) | [route-8](runs/route-8.rst) |
| Channels at most 12 um | 8.35 to 8.39 um | [route-8](runs/route-8.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [route-8](runs/route-8.rst) |
| Layers: partitions to M6, top to M7 | routed so at every level; sign-off routing passes at every level | [route-8](runs/route-8.rst) |
| Static IR drop within 3% per rail (1% a partition, 2% the top) | lane 0.83% and manager 0.82% (pass); top by the own check with each partition's current at its feed crossings 10.06 mV VDD (1.60%) and 9.12 mV VSS (1.45%); the shares add to 2.43%. The sign-off check reads 9.30% and 9.02% at the top because it loads each partition at one point (a fault of the check, listed) | [route-12](runs/route-12.rst) |
| Spare cells at least 2%, within 20 um | routed: lane 2.14% (15.8 um), manager 2.44% (16.5 um); every spare flop on a working leaf and a chain | [route-12](runs/route-12.rst) |
| 64 bytes per cycle on 64-byte rows | 64.0 on the workload; every testbench run passes at every level | [function-1](runs/function-1.rst) |
| Result word at most six cycles after its decision | every clean word in 5 cycles in every bench run on the RTL (scripts/latency_check.sh) | [route-5](runs/route-5.rst) |
| Cells: lane 24,000, manager 18,000, top 9,000 (estimates) | synthesized 28,663, 19,979 and 6,443 | [route-8](runs/route-8.rst) |
| Coverage 90% of lines and branches | lane 99.7% and 99.2%, manager 99.7% and 99.7%, top 99.7% and 99.4% | [route-3](runs/route-3.rst) |
| Mutants 26 of 30 and 14 of 20 in control | lane 27 and 20, manager 28 and 20, top 29 and 20 | [route-3](runs/route-3.rst) |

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

The hand-off views of release 1.1 are build outputs, written by `make
handoff` into `build/handoff` for the base and by `make handoff
HANDOFF_BUILD=build/respin` into `build/handoff_respin` for the second
stepping, one folder for each of `pme_top`, `pme_manager` and `pme_lane`:
GDS, the LEF abstract, Liberty at SS, TT and FF (each corner in a session
of its own, without a driving cell), the netlist with and without physical
cells, SPEF for each corner, and the SDC of each mode. `doc/integration.rst`
describes them.

Open, each listed in `signoff/pending` with its figure:
- flat slew across the partition pins: 25 pins over the 320 ps limit at SS
  (10 at FF), worst 669.6 ps at a lane's input hold buffer. Fourteen sit on
  the lanes' input nets, where a pipe register's inverter in the top drives
  the same input of two lanes and each lane's port net runs to a hold
  buffer ahead of its input buffer, and eleven on pipe registers behind
  manager outputs. Neither level's own sign-off reads them, because the
  partitions drive their inputs from an ideal BUFx4 and the top reads the
  partitions' pin capacitance and views. The flat script judges them from
  40045dd on. No fix has been tried; the next is a transition budget at
  every partition input with a matching limit at the top
  (`runs/eco-5.rst`);
- the plan's own clock checks in flat timing, while the specification's
  cap and skew pass: the window (511.8 to 557.4 ps nominal against 510 to
  550), the partitions' trees (spreads of 31.4 to 36.6 ps against 30) and
  the top's pins (226.1 to 246.5 ps against 230 to 240), after three
  reworks of the partitions' trees (`runs/clock-2.rst` to
  `runs/clock-4.rst`) and two of the top's tree (`runs/clock-1.rst`,
  `runs/top-3.rst`). The top's pins follow the partitions' trees, since
  the trim sets each pin so that its partition's registers sit in the
  window;
- faults of the sign-off command, each with the smallest own check standing
  in: the drop check's point load of each partition at the top
  (`scripts/top_drop.tcl`), the frozen check's count of new M1 vias at the
  respin lane and its stop on the respin top's database
  (`scripts/gds_xor.py`); they were tried again in the release bars of
  route-10 to route-12;
- a weakness of the base design: a chained pattern's worst settle case is
  larger than the plan first said (57 cycles where its formula gave 19);
- a weakness of the flow: the top's tree stage gives databases of the same
  content but with objects in another order from run to run at 6 threads,
  so its figures can differ by a few ps between builds of one commit
  (`runs/route-8.rst`). The partitions repeat byte for byte, and so did the
  partitions' ECO stages of route-10 to route-12 against their trials. The
  top's slew pins moved from one (route-10) to five (route-11) to none
  (route-12), and the flat `clk` skew reads 99.1 ps against its 100 ps
  limit, so any rebuild of the top can move either;
- a weakness of the checks: the router's detours at the lanes' pin columns,
  which set the scan inputs' paths in trials E2 to H of top-3, have no
  found cause. In route-11 a scan feed net over the manager took such a
  detour (235 um against 113 um straight) where six feed buffers stand
  within 4 um of each other (`runs/eco-5.rst`).

Closed in route-12: flat setup at SS (-4.5 to +4.9 ps) and the top's slew
pins (five to none), both by the ECO stage (`runs/eco-5.rst`). Closed in
route-11: the lane's segment step (-76.7 to +4.9 ps) and with it the
respin's match bit (-23.8 to +93.1 ps) and the flat setup of the lanes
(`runs/eco-4.rst`).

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
