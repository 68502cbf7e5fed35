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

**Status: not signed off.** The RTL is frozen. The latest full build
(route-6, `make signoff` in a clean clone, every stage at 6 threads, on the
flow of commit dedfbf8; `runs/route-6.rst` says how the clone was brought
forward while it ran) gives:

| Level | Verdict | What is open |
|---|---|---|
| `pme_manager` | **SIGNOFF PASS**, 28 checks | nothing |
| `pme_lane` | SIGNOFF OPEN, 27 checks passed | the segment step, setup -76.7 ps on 919 endpoints |
| `pme_top` | SIGNOFF FAIL, 23 checks passed | hold -3.6 ps at FF on one APB input, two router violations at the manager's west edge, one slew pin, the drop check's point load (a fault of the check), the lane's OPEN, and its record figures, since renewed. These misses are listed in `signoff/pending` since the build, and a partial run of its slack, electrical and routing checks then reads OPEN |

Every level passed LVS, the DRC deck, equivalence, the bench, gate-level
runs, coverage and mutants. The project's own checks passed the scan shift
of every chain, the floorplan checks and the mutant proofs (every survivor
now killed or proved). The flat timing misses: the lanes' segment step,
two scan input paths into lane 0 timed in func mode (-132.0 ps), the
top's APB hold path, and the clock window (latest pin 599.8 ps against a
cap of 595, skew 128.2 ps against 100). The lanes' trees now land in the
plan's window (record clock-4), which took 47 ps off the insertion. Each
miss is in `signoff/pending` with its figure and cause. Figures below come
from route-6 unless a row names another run.

The second stepping (early exit and NOT LIKE) is part of `make signoff`
since 272f78f. It was tried on route-5's build, where its third route passes
the XOR through M1 for the lane and the top (`runs/respin-3.rst`), but it has
not yet run inside a full `make signoff`, and no release has been declared.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | sign-off: manager +0.3 ps, top +39.0 ps (pass); lane -76.7 ps (919 endpoints, the segment step). Flat across all levels: -132.0 ps, the lanes' step and two scan input paths into lane 0 in func mode | [route-6](runs/route-6.rst) |
| Hold at SS and FF, 8 ps uncertainty | sign-off: lane +3.5 ps, manager +8.2 ps (pass); top -3.6 ps at FF on one APB input. Flat +17.7 ps at SS and -3.6 ps at FF (the same APB input) | [route-6](runs/route-6.rst) |
| APB clock 100 MHz, scan shift 100 MHz | flat shift mode passes: setup +442.5 ps at SS, hold +8.1 ps at FF; every scan chain shifts at every level | [route-6](runs/route-6.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; port registers from their mean at SS: lane 12.6 ps, manager 13.8 ps, top 41.2 ps, all pass (limit 55.5) | [route-6](runs/route-6.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | flat at SS with the derates: latest 599.8 ps, skew 128.2 ps (109.2 ps at FF); every clock pin between 496.4 and 571.2 ps nominal (plan 510 to 550). The lanes' trees 282.7 to 319.4 ps after their pins and the manager's 274.5 to 311.2 ps (plan 280 to 310); the top's pins at 230.7 to 251.8 ps (plan 230 to 240), the north lanes 12 ps after the south lanes | [route-6](runs/route-6.rst) |
| SLVT at most 32% of cells | routed: top 3.2%, the whole block 6.5% | [route-4](runs/route-4.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000), 105,229 um², held at the frozen figure | [route-6](runs/route-6.rst) |
| Starting utilization 46% lanes, 52% manager | synthesized, on the frozen floorplans: lane 44.9%, manager 50.3% (63.5% and 71.4% with macros) | [route-6](runs/route-6.rst) |
| Channels at most 12 um | 8.35 to 8.39 um | [route-6](runs/route-6.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [route-6](runs/route-6.rst) |
| Layers: partitions to M6, top to M7 | routed so at every level; sign-off routing passes at the partitions, and at the top but for two router violations at the manager's edge | [route-6](runs/route-6.rst) |
| Static IR drop within 3% per rail (1% a partition, 2% the top) | lane 0.83% and manager 0.82% (pass); top by the own check with each partition's current at its feed crossings 9.95 mV VDD (1.58%) and 9.12 mV VSS (1.45%); the shares add to 2.41%. The sign-off check reads 9.20% and 8.92% at the top because it loads each partition at one point (a fault of the check, listed) | [route-6](runs/route-6.rst) |
| Spare cells at least 2%, within 20 um | routed: lane 2.17% (16.2 um), manager 2.39% (16.7 um); every spare flop on a working leaf and a chain | [route-3](runs/route-3.rst) |
| 64 bytes per cycle on 64-byte rows | 64.0 on the workload; every testbench run passes at every level | [function-1](runs/function-1.rst) |
| Result word at most six cycles after its decision | every clean word in 5 cycles in every bench run on the RTL (scripts/latency_check.sh) | [route-5](runs/route-5.rst) |
| Cells: lane 24,000, manager 18,000, top 9,000 (estimates) | synthesized 28,663, 19,979 and 6,443 | [route-6](runs/route-6.rst) |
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
SS, FF and TT (`scripts/view_latency.tcl`). `make handoff` writes the
hand-off views. `make signoff` runs the whole of it from a clean checkout.

Open, each listed in `signoff/pending` with its figure:
- timing: the lane's segment step (-76.7 ps). Three ways at its cause were
  tried, none of which closes it at global route: placement fences and the
  routed wire estimate (`runs/placement-3.rst`), the pattern copies kept
  apart in synthesis, and the step's late signals moved to the last gate of
  each wide register (`runs/placement-4.rst`);
- the top's hold at FF (-3.6 ps, one endpoint): an APB write data register
  190 um north of its pin (`runs/eco-3.rst`, `runs/route-6.rst`);
- the top's routing: two router violations where a net runs along the
  manager's west edge to a load in the strip beside it; routing the net
  again keeps them, so the load's place is the cause (`runs/route-6.rst`);
- flat timing: two scan input paths into lane 0 timed in func mode through
  a hold cell that the lane sized for its own input slew (-132.0 ps);
- the clock window: flat insertion 599.8 ps (cap 595) and skew 128.2 ps
  (limit 100). The lanes' trees now land in the plan's window (record
  clock-4); what is left is the top's trunks (the north lanes 12 ps later
  than the south ones at SS, 30 ps at FF) and its early pipe registers;
- slew: one pin at the top (330.5 ps); the lane's and the top's other slew
  pins were cleared by threshold swaps in the repair stage
  (`runs/eco-3.rst`);
- static drop: the sign-off check's point load of each partition at the top
  stays open as a fault of the check, with `scripts/top_drop.tcl` standing in;
- the respin: in `make signoff` since 272f78f, tried on route-5's build
  (`runs/respin-3.rst`): the XOR through M1 passes for the lane and the top
  after its third route, equivalence passes, and the match bit misses by
  -43.7 ps at SS there through NOT LIKE's XOR; its top sign-off stops on the
  frozen check, since the top's own layout is the base's (listed as a fault
  of the check). It has not run inside a full `make signoff`, and no release
  has been declared;
- a weakness of the base design: a chained pattern's worst settle case is
  larger than the plan first said (57 cycles where its formula gave 19).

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
