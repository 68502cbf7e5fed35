# Vimbara-PME

The PME is a four-lane SQL LIKE pattern-match engine for ASAP7 at 900 MHz.
It takes a string column as Arrow offsets and values on two AXI4-Stream inputs
(128 and 512 bits), matches every row against one precompiled pattern, and
returns one match bit per row, in row order, as 64-bit bitmap words. A lane
manager partition cuts the rows into batches of up to 4 KB and deals them to
four match lane partitions, each of which tests the current pattern segment at
32 byte offsets a cycle. Software loads patterns and reads counters over APB.

<img src="runs/pme_manager_route_small.png" alt="routed lane manager partition" width="160" align="right">

The picture shows the routed lane manager partition: the four values staging
SRAMs in two columns on the left, the offsets FIFO in the middle, and the
pattern store on the right, with the logic in the pin channels between them.

**Status: not signed off.** Both partitions are routed to GDS at 900 MHz
with clock trees, scan chains and fill, and have been through the full
sign-off run. The top is placed with its clock tree but does not route yet.
Each miss stands in `signoff/pending` with its figure. Figures below come from
commit 11c2857, whose flow built the partitions' databases, unless a row
says otherwise.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | routed, sign-off: manager -19.1 ps (2 endpoints), lane -97.7 ps (1,245 endpoints, the segment step); top not routed | [route-1](runs/route-1.rst) |
| Hold at SS and FF, 8 ps uncertainty | routed, sign-off: manager -8.7 ps at FF (44 input paths), lane +0.8 ps | [route-1](runs/route-1.rst) |
| APB clock 100 MHz, scan shift 100 MHz | shift mode setup slack over 8.8 ns at both partitions | [route-1](runs/route-1.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; the partitions' port registers: manager 111 ps from their mean at SS (at most 55.5), lane 22.6 ps (passes) | [route-1](runs/route-1.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | partition trees alone: manager 308 ps mean, lane 321 ps mean with 97 ps of skew; the top's trunks reach the lanes in 246 to 367 ps, so lane 0's registers would sit near 675 ps; not yet measured flat | [route-1](runs/route-1.rst) |
| SLVT at most 32% of cells | routed: lane 7.4%, manager 1.3% | [route-1](runs/route-1.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000) | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Starting utilization 46% lanes, 52% manager | synthesized 44.7% lane, 50.3% manager (63.8% and 71.4% with macros); routed 71.7% and 77.8% with macros | [route-1](runs/route-1.rst) |
| Channels at most 12 um | 8.37 um | [route-1](runs/route-1.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Layers: partitions to M6, top to M7 | partitions routed to M6 (sign-off routing passes); top not routed | [route-1](runs/route-1.rst) |
| Static IR drop within 3% per rail (1% a partition, 2% the top) | manager 2.12% VDD, 1.75% VSS; lane 0.85% VDD, 0.88% VSS (passes its 1%) | [route-1](runs/route-1.rst) |
| Spare cells at least 2%, within 20 um | lane 2.31% (16.1 um), manager 2.74% (16.4 um), placed | [floorplan-check-1](runs/floorplan-check-1.rst) |
| 64 bytes per cycle on 64-byte rows | 64.0 on the workload; every testbench run passes at every level | [function-1](runs/function-1.rst) |
| Result word at most six cycles after its decision | RTL check in the collector; no full end-to-end measure | |
| Cells: lane 24,000, manager 18,000, top 9,000 (estimates) | synthesized 28,663, 19,933 and 6,443 | [route-1](runs/route-1.rst) |
| Coverage 90% of lines and branches | lane 99.7% and 99.2%, manager 99.7% and 99.7%, top 99.6% and 99.3% | [route-1](runs/route-1.rst) |
| Mutants 26 of 30 and 14 of 20 in control | lane 27 and 20, manager 28 and 20, top 29 and 20 | [route-1](runs/route-1.rst) |

All timing rests on the SRAMs' typical-only views with a 10% derate, so the
figures are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and its check against
SQLite, the RTL of every unit at full size with a testbench that passes every
run at every level, coverage and mutation checks over their bars, constraints
by level and mode, and the flow from synthesis to GDS for the partitions:
scan stitching, clock trees, routing, fill, GDS and views. Both partitions
route with no DRC or router violations, and pass LVS.

Open, each listed in `signoff/pending` with its figure:
- the top does not route: global routing over the partitions overflows on
  M3 and M5, where the partitions' views block every layer but M7;
- setup and hold at both partitions, which have no routed ECO stage yet, and
  the lane's segment step, which misses by about 100 ps once routed;
- the clock window: clock-pin slew at TT, the port registers' spread at the
  manager, and the top's trunks, which are slower than the plan's 230 to
  240 ps;
- the manager's static drop, 2.12% against its 1% share (the lane's 0.88%
  passes);
- the lane's gate-level simulation, where the collector's RTL assertions fire
  before reset on a random start state;
- RTL freeze, and with it coverage in CI and the die area as a goal;
- flat timing and the drop shares, which need the routed top; the scan shift
  simulation, the final-database checks and the four-state reset check have
  run on the partitions (runs/route-1.rst), and three of the manager's spare
  flops sit on clock leaves with no working flop.

## Building

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus, KLayout's Python
module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make model` | checks the reference model against SQLite and regenerates `tests/cases` for comparison |
| `make -f flow/flow.mk place LEVEL=pme_lane` | synthesis through placement and timing of one level (`pme_lane`, `pme_manager`, `pme_top`) |
| `make -f flow/flow.mk route LEVEL=pme_lane` | through routing, fill and GDS; `abstract` adds a partition's LEF and Liberty views |
| `make signoff` | every level to GDS, `signoff run` at every level, and the project's own checks (hours; outside CI) |
| `make pictures` | renders each placed level to `build/pictures` |
| `make ci` | the test command: model, lane placement, floorplan check, `signoff run --only lock,design,bench,mutants` and `--early` at every level |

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
| `scripts/` | CI checks; the project's own checks (floorplan and final database, scan shift simulation, flat timing and clock window, drop shares, four-state reset check); feed points; layout pictures |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | the table of runs, their records and pictures |
