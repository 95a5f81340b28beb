# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.125 GHz, with 20 SRAM macros and one LDPC engine (E = 1).
The figures in this README come from commit d313f99 (run f09).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of release 1.3 (run f09), drawn as cell density: twelve
page-store banks against the north edge around the keep-out (the grey square), the logic
band along the south edge with the process and link tables at its west end and the six
code-block register files at its east end, ingest, commands and events on the west edge and
the output stream on the east edge. The small outlined squares are the 76 groups of spare
cells; the larger light squares at the foot of each bank and beside the tables and
register files are the 26 clock gates that drive the macro clock pins.

## Targets and results

Figures come from the runs named; `runs/` holds the run table and a record of each run.
Release 1.3 is a new layout of release 1.2's function with gated macro and register clocks
and the same outline, pins, pin order and bump map. f09 is `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of d313f99; every figure below comes from it
unless another run is named.

| Target (specification) | Limit | Result (f09) |
|---|---|---|
| Power at the workload, SS (release 1.3's own target, a goal of the sign-off configuration) | at most 120 mW (1.2: 163.1 mW) | 95.2 mW, of which 60 mW are the power settings' fixed macro figures |
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 1.125 GHz (0.8888 ns), slack >= 0 | func +29.3 ps, shift +655.9 ps (sign-off, extracted) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +9.4 ps (FF), shift +9.4 ps (FF) |
| APB clock, scan shift clocks | 100 MHz each | met (slack check, 39 of 39) |
| Port budgets and skew at port registers | per interface | pass; core_clk port skew 32.5 ps at SS against 44.4 |
| Mean insertion delay against 1.2's (the SoC's balance point) | within 10 ps at SS and FF | core_clk 308.9 / 191.8 ps (1.2: 309.8 / 190.5), apb_clk 66.1 / 38.6 ps (1.2: 65.1 / 38.3) |
| Clock pin slew at TT, macros included | at most 60 ps | 34.7 ps |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 0.70%, VSS 1.04% |
| Outline, pins, pin order | 1.2's | die 418.446 x 280.260 um; 530 pins and the die equal 1.2's (pin places check) |
| Utilization at the floorplan | 48% | 47.6% |
| SLVT share | at most 25% of cells | 3.32% |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 (bus-latency bench) |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat (bus-latency bench) |
| Planned buses on their layers | at least 80% of each bus | 96.5% to 99.9% (10 of 10) |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05; not above 1.2's 246 | 246 cycles, ratio 0.683 |
| Cells | Estimated at about 50,000 in the specification, planned at about 77,000 with one engine (E = 1); ceiling 150,000 | 76,895 after synthesis; 95,608 standard cells in the final layout with the clock tree, repair buffers and 1,976 spares |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.7% of lines, 98.7% of branches; 29 of 30 and 16 of 20 (see below) |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass; 0 router markers |
| Project checks: scan flush, four-state netlist check, SLVT, bus layers, floorplan and spare rules, bus latencies, sources, counters with deposits, views, pin places, clock report | pass | pass (11 of 11) |

## Status

The block is **signed off** as release 1.3, the layout to integrate. It keeps 1.2's
function (CAPABILITY version 2) and lowers the power at the workload from 163.1 to 95.2 mW:
every SRAM macro's clock is gated by its own access enable, the schedule queue's and event
FIFO's entries are clocked only when they load, and a stage after routing holds the clock's
mean insertion delay to 1.2's (specification, Release 1.3). `rtl/` and `tb/` hold 1.2's
patches folded in, and the held sign-off bench is 1.2's, unchanged.

`make signoff SIGNOFF_FLAGS=--record` from a clean clone of d313f99 (run f09) ended in
`SIGNOFF PASS belay_harq: 29 passed` (not applicable: frozen, antenna, rebuilt, levels,
record), with the lock compared, the power goal met and 18 of 18 faults, and every project
check passed. It recorded 1.3's figures in `runs/signoff.csv`. The release run r05
(`signoff run --release`) then passed on commit 519d787 with f09's layout (`SIGNOFF PASS
belay_harq: 30 passed`), with the lock and the recorded figures compared. The released
commit of 1.3 is 63df81b, which adds r05's record; the commits after d313f99 change only
documents, run records, the picture target and the label line of the pin table. CI
(`.ci/run`) passed on a clean clone of 519d787 with an empty HOME in 689 s. The pending
list (`tb/pending`) holds only the held file's own line.

Release 1.2 is rebuilt from its released commit 6a59566 and release 1.1 from a556118
(`git checkout` in a clean clone, then `make signoff`); release 1.0.1 from ebf0b86.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the bump-map review (BM-1 to BM-5), the spare-cell review
  (SP-1 to SP-8), the release 1.2 review (MO-1 to MO-6) and the release 1.3 review (PR-1
  to PR-3, and PR-4 to PR-6 found while building it);
* the full-size RTL of every unit with 1.2's function and 1.3's clock gates; the top-level
  testbench, unit benches (the SRAM wrappers' gates and a core reset with every gated bank
  loaded among them), the bus-latency bench, the counters' deposit bench, the reference
  model and both Murphi models;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), with the
  pins from the committed table, the macro gates beside their pins, the clock trim stage
  and the sign-off run with the project's checks (`make signoff`);
* the power baseline (run b02) and each measure's effect (runs t01 to t03), with the power
  breakdown script;
* releases 1.0 (e9cc056), 1.0.1 (ebf0b86), 1.1 (a556118), 1.2 (6a59566) and 1.3 (63df81b,
  release run r05); a clone of main
  holds no tag, so releases are named by commit.

Open:

* The macro clock pins arrive between 1.3 ps before and 70.6 ps after the registers' mean at
  SS; the two latest (banks 7 and 9) are fed through clock repeaters. Sign-off passes with
  them, but the gates' feeds are chosen by distance, not by arrival.
* The clock trim stage reaches about 20 ps either way by the root and leaf buffer sizes. A
  tree that came out further than that from 1.2's mean would fail the clock report.
* No cell was moved to a higher threshold voltage and no repair or hold buffer was removed:
  the standard cells' leakage is 0.56 mW and the buffers take 1.4% of the power (run record
  of t01 to t03).
* Mutant survivors 0, 90, 101 and 106 are explained in the testbench manual (Mutants and
  coverage); survivor 104 holds an event FIFO entry's load at 1 inside its gated clock and
  changes no value in the functional mode. The bars are met.
* The counters' saturation and the exact-cycle counter checks run outside sign-off's run
  list, in `make signoff`'s project checks and in CI in the simulator alone. Three kinds of
  branch stay unreached, each with its reason in the testbench manual.

Figures that rest on the SRAM macros' typical-only timing and power views are estimates,
and so is the power, which also holds the fixed macro figures of the power settings.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (plan, floorplan, clocking, unit details), interface specification, bus plan, integration notes and pin order, design review, project checks, unit manuals |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macros' behavioural models |
| `tb/` | top-level testbench, unit benches under `tb/units/`, bus-latency, X and scan-flush benches |
| `model/` | Python reference model, base-graph generator, Murphi models of the process protocol and the control pipeline |
| `tests/cases/` | vectors written by the project's own generators |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, the stage settings and the make rules of the back half |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `signoff/` | sign-off configuration and locked limits (the pending list is `tb/pending`, beside the held bench) |
| `scripts/` | the project's own checks, the bump-site and GDS merge scripts |
| `runs/` | run table and run records |

## Building and testing

The project needs the synthesis, layout, simulation and equivalence tools named in
the tools' own page in `tools/`, OpenROAD, KLayout's Python module, Verilator, Python 3 with the
packages that `.ci/run` installs, Debian's rumur for `make model`, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | reference-model cross-check, unit benches and the bus-latency simulation (the test command of CI) |
| `make bench` | the top-level testbench's twelve runs in Verilator |
| `make bench-deposit` | the testbench's counters run with deposits, in Verilator and in the simulator |
| `make ci-flow` | synthesis, floorplan, scan swap, power grid, spare groups and global placement, with the flow and floorplan checks and their self-tests |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models (outside CI) |
| `make gds views` | clock tree, routing, clock trim, ECO, fill, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the layout from a clean checkout, GDS and views, the sign-off run and the project checks on it |
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make pin-places`, `make clock-report`, `make power-breakdown`, `make region-slack`, `make picture-final` | the project's own checks and reports (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
