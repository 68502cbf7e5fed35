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

**Status: release 1.0, not signed off.** The RTL is frozen. Release 1.0 is
the build of commit 7d85eaf (route-8, `runs/route-8.rst`): the partitions
built by make from an empty build folder in a fresh clone, every flow stage
at 6 threads, then `make signoff SIGNOFF_FLAGS=--record` in the same clone
at 7d85eaf, whose partition inputs are the same by content, so make took
the partitions as built and built the top and the second stepping in the
run. The release bars of `make release` ran beside it, level by level as
each sign-off run finished. Every partition database came out equal byte
for byte to route-7's, the build that release 1.0 named before (a7b82a4,
whose partitions were seeded from an earlier build folder).

The flow at later commits differs at the top. A release build of trial B's
flow (route-9 at ab3b0bb, `runs/route-9.rst`) passed the top's slack but
failed its netlist checks: the channel buffers on the scan nets had left 20
partition pins on nets named like their ports, which the netlist writer
joins to the ports. That is fixed from 03d2dee. The flow from aae3fc9
(record top-3) also puts the APB and scan output port buffers beside their
pins, lands the top's registers and the partitions' pins so that the flat
skew passes, and repairs the last global routes again until nothing
changes. Its trial I passes the top's slack (+26.2 ps), hold, clocks,
structure, equivalence and routing with one slew pin left (329.0 ps), and
the flat skew at SS reads 95.4 ps. Its release build (route-10 at 755cba5,
`runs/route-10.rst`) gives the top SIGNOFF OPEN with 25 checks passed
(setup +26.2 ps, hold +8.6 ps; open: the drop check's point load, one slew
pin at 329.0 ps, and the lane's OPEN), the lane OPEN and the manager PASS as
before, the lane respin OPEN 26 and the top respin OPEN 24, every miss
listed; the XOR, scan shift, drop shares and the flat skew (95.4 ps at SS,
82.3 ps at FF) pass. The top's and the respins' release bars were not run on
it, so release 1.0 stays at 7d85eaf.

| Run | Sign-off | Release bars | What is open |
|---|---|---|---|
| `pme_manager` | **SIGNOFF PASS**, 27 checks | **SIGNOFF PASS**, 28 checks | nothing; its sign-off stands for both revisions |
| `pme_lane` | SIGNOFF OPEN, 26 checks passed | FAIL (slack) | the segment step, setup -76.7 ps on 919 endpoints |
| `pme_top` | SIGNOFF OPEN, 24 checks passed | FAIL (ir, slack, electrical, levels) | setup -72.2 ps at three of lane 0's scan outputs (the registers' setup passes, +16.1 ps); five slew pins; the drop check's point load (a fault of the check); the lane's OPEN |
| `pme_lane_respin` | SIGNOFF OPEN, 26 checks passed | FAIL (frozen, slack) | the base lane's segment step and the match bit (-23.8 ps); the frozen check's M1 via count (a fault of the check) |
| `pme_top_respin` | SIGNOFF OPEN, 23 checks passed | FAIL (frozen, ir, slack, electrical, levels, goals) | the base top's misses; the frozen check stops on the top's own database, which is the base's (a fault of the check) |

Every level passes LVS, the DRC deck, the router's checks, equivalence
(the respin lane against the patched RTL's synthesis too), the bench,
gate-level runs, coverage and mutants. The respin's XOR through M1 passes
for the lane (19 layers) and the top (20 layers), and fails on the bad
input (101 differences), as it must. The project's own checks pass the
scan shift of every chain, the mutant proofs (0 cases missed), the
floorplan checks of every final database, the top's drop with distributed
partition loads, the views' clock latency, the four-state reset check and,
in flat timing, hold at SS and FF, the insertion cap (582.7 ps against
595) and the skew at FF (91.7 ps). They miss the flat setup at SS (-76.7
ps, the lanes' step) and the skew at SS (113.3 ps against 100). Each miss
is in `signoff/pending` with its figure and cause. Figures below come from
route-8 unless a row names another run.

## Targets and measured results

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 900 MHz at SS, 0.63 V, 100 C with OCV | sign-off: manager +0.3 ps (pass); lane -76.7 ps (919 endpoints, the segment step); top registers +16.1 ps (pass), top outputs -72.2 ps at three of lane 0's scan outputs. Flat across all levels: -76.7 ps, the lanes' step | [route-8](runs/route-8.rst) |
| Hold at SS and FF, 8 ps uncertainty | sign-off: lane +3.5 ps, manager +8.2 ps, top +8.1 ps, all at FF (pass). Flat +30.5 ps at SS and +3.5 ps at FF (pass) | [route-8](runs/route-8.rst) |
| APB clock 100 MHz, scan shift 100 MHz | flat shift mode passes: setup +462.8 ps at SS, hold +8.1 ps at FF; every scan chain shifts at every level | [route-8](runs/route-8.rst) |
| Port budgets 400 ps streams, 560 ps results, 4 ns APB | in the SDC with `at_mean_arrival`; port registers from their mean at SS: lane 12.6 ps, manager 13.8 ps, top 7.7 ps (clk) and 24.8 ps (pclk), all pass (limits 55.5 and 500). The out stage meets its `m_res_tready` budget (+16.1 ps) | [route-8](runs/route-8.rst) |
| Clock insertion at most 595 ps, skew within 100 ps | flat with the derates: latest 582.7 ps at SS (pass); skew 113.3 ps at SS and 91.7 ps at FF; every clock pin between 494.1 and 554.9 ps nominal (plan 510 to 550). The partitions' trees 273.2 to 320.7 ps after their pins (plan 280 to 310); the top's pins at 230.0 to 237.5 ps (plan 230 to 240, spread 7.5 ps against 10) | [route-8](runs/route-8.rst) |
| SLVT at most 32% of cells | routed: top 3.3%, the whole block 5.7% with each partition counted per instance | [route-8](runs/route-8.rst) |
| Outline a 2:1 rectangle | 229.392 x 458.730 um (2.000), 105,229 um², held at the frozen figure | [route-8](runs/route-8.rst) |
| Starting utilization 46% lanes, 52% manager | synthesized, on the frozen floorplans: lane 44.9%, manager 50.3% (63.5% and 71.4% with macros) | [route-8](runs/route-8.rst) |
| Channels at most 12 um | 8.35 to 8.39 um | [route-8](runs/route-8.rst) |
| Streams west, results east, APB and clock south | held by the floorplan check | [route-8](runs/route-8.rst) |
| Layers: partitions to M6, top to M7 | routed so at every level; sign-off routing passes at every level | [route-8](runs/route-8.rst) |
| Static IR drop within 3% per rail (1% a partition, 2% the top) | lane 0.83% and manager 0.82% (pass); top by the own check with each partition's current at its feed crossings 9.95 mV VDD (1.58%) and 9.12 mV VSS (1.45%); the shares add to 2.41%. The sign-off check reads 9.20% and 8.92% at the top because it loads each partition at one point (a fault of the check, listed) | [route-8](runs/route-8.rst) |
| Spare cells at least 2%, within 20 um | routed: lane 2.17% (16.2 um), manager 2.39% (16.7 um); every spare flop on a working leaf and a chain | [route-3](runs/route-3.rst) |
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

The hand-off views of release 1.0 are build outputs, written by `make
handoff` into `build/handoff` for the base and by `make handoff
HANDOFF_BUILD=build/respin` into `build/handoff_respin` for the second
stepping, one folder for each of `pme_top`, `pme_manager` and `pme_lane`:
GDS, the LEF abstract, Liberty at SS, TT and FF (each corner in a session
of its own, without a driving cell), the netlist with and without physical
cells, SPEF for each corner, and the SDC of each mode. `doc/integration.rst`
describes them.

Open, each listed in `signoff/pending` with its figure:
- timing: the lane's segment step (-76.7 ps). Three ways at its cause were
  tried, none of which closes it at global route: placement fences and the
  routed wire estimate (`runs/placement-3.rst`), the pattern copies kept
  apart in synthesis, and the step's late signals moved to the last gate of
  each wide register (`runs/placement-4.rst`);
- the top's setup at three of lane 0's scan outputs in the functional mode
  (-72.2 ps). Their nets cross four partitions to the south edge; the
  repair on the global routes splits them and the incremental route takes
  some pieces along the channels to the die's east end and back
  (`runs/top-2.rst`). A buffer in every channel on those nets passes them
  (route-9: setup +4.5 ps; trial I of top-3: +26.2 ps), not yet in a
  release that passes its other checks;
- the clock skew at SS: 113.3 ps against 100 (route-9: 122.9 ps). The top's
  own registers were the earliest pins and the manager's tree reaches its
  registers 12 ps sooner than a lane's; the flow from f561cc3 pads a group's
  early leaves and gives each partition pin its own target, and trial I of
  top-3 reads 95.4 ps, not yet through a release build;
- slew: five pins at the top, up to 470.4 ps, on APB nets that the router
  takes round the partitions (route-9: three, up to 596.1 ps). Trial I of
  top-3 leaves one, at 329.0 ps, after the APB port buffers went beside
  their pins and the last global routes were repaired again; a larger
  repair margin stopped the incremental route (`GRT-0232`);
- static drop: the sign-off check's point load of each partition at the top
  stays open as a fault of the check, with `scripts/top_drop.tcl` standing in;
- the respin's match bit: NOT LIKE's XOR (XOR2xp5, the spares' only XOR)
  leaves -23.8 ps at SS. A lane with faster spare XORs and setup held back
  on those paths came out 48 ps worse in its segment step, and was dropped
  (`runs/respin-4.rst`); the frozen checks' faults at the respin lane (M1
  via count) and the respin top (its own database is the base's) stay
  listed as faults of the check;
- a weakness of the base design: a chained pattern's worst settle case is
  larger than the plan first said (57 cycles where its formula gave 19);
- a weakness of the flow: the top's tree stage gives databases of the same
  content but with objects in another order from run to run at 6 threads,
  so its detailed route and final figures differ by a few ps between builds
  of one commit (`runs/route-8.rst`). The partitions repeat byte for byte;
  route-9 repeated trial B's top exactly;
- a weakness of the checks: the flat script reports `pclk`'s clock window
  without a limit, though the plan holds it to 100 ps of skew (trial G of
  top-3 read 106.9 ps with the derates; trial I 61.9 ps), and the router's
  detours at the lanes' pin columns, which set the scan inputs' paths in
  trials E2 to H of top-3, have no found cause.

Closed since route-7 (record top-2): the out stage's setup from
`m_res_tready` (-96.4 ps, now +16.1 ps); the repair after the tree no
longer puts hold cells on an input port's net, ahead of its port buffer.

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
