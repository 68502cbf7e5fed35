# Vimbara-PME

The PME is a four-lane SQL LIKE pattern-match engine for ASAP7 at 900 MHz.
It takes a string column as Arrow offsets and values on two AXI4-Stream inputs
(128 and 512 bits), matches every row against one precompiled pattern, and
returns one match bit per row, in row order, as 64-bit bitmap words. A lane
manager partition cuts the rows into batches of up to 4 KB and deals them to
four match lane partitions, each of which tests the current pattern segment at
32 byte offsets a cycle. Software loads patterns and reads counters over APB.

<img src="runs/pme_top_place_small.png" alt="placed top level" width="120" align="right">

The picture shows the placed top level (commit c272d49): the four lanes as
abstracts north and south, the manager in the middle band with the top's
result stage beside it, and the APB band at the south edge.

**Status: not signed off.** Every level is synthesized and placed at 900 MHz
with positive setup slack at SS. The clock trees, routing, GDS and the full
sign-off run are not done yet. Figures below come from commit c272d49 unless
a row says otherwise.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | placed WNS +0.4 ps (lane), +4.3 ps (manager), +50.8 ps (top), ideal clocks | [placement-2](runs/placement-2.rst) |
| Hold at SS and FF, 8 ps uncertainty | placed, before the clock tree: lane -3.6 ps, manager -29.8 ps at FF (SRAM `wd_in` pins) | [placement-2](runs/placement-2.rst) |
| APB clock 100 MHz, scan shift 100 MHz | shift mode placed WNS > +670 ps at every level | [placement-2](runs/placement-2.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; top placed WNS +50.8 ps | [placement-2](runs/placement-2.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | not measured: no clock tree yet | |
| SLVT at most 32% of cells | placed: lane 5.4%, manager 1.3%, top 2.0% | [placement-2](runs/placement-2.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000) | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Starting utilization 46% lanes, 52% manager | 45.6% lane, 52.2% manager (64.3% and 72.0% with macros) | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Channels at most 12 um | 8.60 to 8.68 um | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Layers: partitions to M6, top to M7 | set and recorded; not routed yet | [floorplan-check-1](runs/floorplan-check-1.rst) |
| Static IR drop within 3% per rail | not measured | |
| Spare cells at least 2%, within 20 um | lane 2.31% (16.1 um), manager 2.74% (16.4 um) | [floorplan-check-1](runs/floorplan-check-1.rst) |
| 64 bytes per cycle on 64-byte rows | 64.0 on the 4,097-row workload, all 11 testbench runs pass; 1.000 beats a cycle over 30,720 rows | [function-1](runs/function-1.rst), [placement-2](runs/placement-2.rst) |
| Result word at most six cycles after its decision | RTL check in the collector; no full end-to-end measure | |
| Cells: lane 24,000, manager 18,000, top 9,000 (estimates) | synthesized 27,170, 19,933 and 6,443 | [placement-2](runs/placement-2.rst) |

All timing rests on the SRAMs' typical-only views with a 10% derate, so the
figures are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and its check against
SQLite, the RTL of every unit at full size, constraints by level and mode, and
the flow through placement with its floorplan and scan-target check.

Open, each listed in `signoff/pending` with its figure:
- the lane level's mutation check catches 24 of 30 mutants (80%, bar 85%),
  and its survivors need directed tests; coverage is not measured yet;
- the reload of a pattern slot rewritten while a lane holds it is built but
  has no directed test yet;
- scan chains are not stitched, and there are no clock trees, routing, GDS,
  views from routed partitions, IR drop or full sign-off run;
- the lane's segment step has only +0.4 ps of placed slack.

## Building

The project needs the machine's `signoff` command (the sign-off tool), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus, KLayout's Python
module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make model` | checks the reference model against SQLite and regenerates `tests/cases` for comparison |
| `make -f flow/flow.mk place LEVEL=pme_lane` | synthesis through placement and timing of one level (`pme_lane`, `pme_manager`, `pme_top`) |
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
| `tests/cases/` | generated test cases, and bad inputs for the floorplan check |
| `constraints/` | SDC for each level and mode |
| `flow/` | one Yosys or OpenROAD script per stage, settings per level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off tool |
| `scripts/` | CI checks, floorplan check, layout pictures |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | the table of runs, their records and pictures |
