# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.125 GHz, with 20 SRAM macros and one LDPC engine (E = 1).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of release 1.2 (run e02), drawn as cell density: twelve
page-store banks against the north edge around the keep-out (the grey square), the logic
band along the south edge with the process and link tables at its west end and the six
code-block register files at its east end, ingest, commands and events on the west edge and
the output stream on the east edge. The small outlined squares are the 76 groups of spare
cells, on a 29.7 um grid over the band and the corridor round the keep-out, with one more
beside the APB pins on the south edge. The five larger teal squares in the centre of the band
mark the groups whose spares release 1.2 uses.

## Targets and results

Figures come from the runs named; `runs/` holds the run table and a record of each run.
Release 1.2 is a metal-only change of the 1.1 layout, and its design of record is the
frozen RTL in `rtl/` (c7904cc) with the patches in `eco/` applied. e02 is `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of a9cc6c7, which rebuilds the 1.1 layout,
checks it against the recorded digests, makes the change and signs it off with
`signoff/belay_harq_eco1.toml`; every figure below comes from it.

| Target (specification) | Limit | Result (e02) |
|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 1.125 GHz (0.8888 ns), slack >= 0 | func +29.7 ps, shift +662.1 ps (sign-off, extracted) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +10.5 ps (FF), shift +7.8 ps (FF) |
| APB clock, scan shift clocks | 100 MHz each | met (slack check, 39 of 39) |
| Port budgets and skew at port registers | per interface | pass; core_clk port skew 19.6 ps at SS against 44.4 |
| Clock pin slew at TT, macros included | at most 60 ps | 35.6 ps |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 1.66%, VSS 2.49% |
| Outline fixed at RTL freeze | die 418.446 x 280.260 um, at most 117,300 um2 | 117,274 um2, held exactly by the floorplan check |
| Utilization at the floorplan | 48% | 48.0% (floorplan log of the rebuilt base); the spares add 270.4 um2, 0.24 points |
| SLVT share | at most 25% of cells | 2.58% |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 (bus-latency bench) |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat (bus-latency bench) |
| Planned buses on their layers | at least 80% of each bus | 97.1% to 99.9% (10 of 10) |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05 | 246 cycles, ratio 0.683 |
| Cells | Estimated at about 50,000 in the specification. Planned at about 77,000 with one engine (E = 1), the size of the first synthesis. The ceiling is 150,000, one and a half times the locked 100,000. | function: 76,818 after synthesis of the frozen RTL (the patched RTL, the reference of equivalence only, gives 77,142), 89,766 in the final layout with the clock tree and repair buffers; spares: 1,976 (76 groups, 304 flops), 26 of them used by the change |
| Metal-only change (the change's own targets) | no cell added, removed, moved or resized; base layers, placement, clock tree, pins, pin order and outline as in 1.1 | 0, 0, 0, 0; frozen check 7 of 7; 95 nets rerouted |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.7% of lines, 98.7% of branches; 29 of 30 and 17 of 20 (4 survivors, see below) |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass; 0 router markers |
| Project checks: scan flush, four-state netlist check, floorplan and spare rules with the used spares, sources, counters with deposits, register unit bench, views check | pass | pass on the changed layout |
| Power at the workload, SS | (reported) | 163.1 mW |

## Status

The block is **signed off**, and release 1.2 is its current release and the layout to
integrate. Release 1.2 changes the function in the metal and via layers of the 1.1 layout,
with 26 spare cells: a counter write now loads the increment of its own cycle instead of
losing it, CAPABILITY's version reads 2, and every scan chain starts at a function flop
(specification, Release 1.2; metal-only change procedure). `rtl/`, `tb/`, `design.json`,
the flow and `signoff/belay_harq.toml` are those of 1.1, so make rebuilds the 1.1 layout
first; the change's RTL and testbench edits are patches in `eco/`, applied to a copy under
the build folder, and its configuration is `signoff/belay_harq_eco1.toml` with
`eco/design.json`.

`make signoff SIGNOFF_FLAGS=--record` from a clean clone of a9cc6c7 (run e02) ended in
`SIGNOFF PASS belay_harq_eco1: 30 passed` (not applicable: antenna, rebuilt, levels,
record), with the lock compared, 21 of 21 faults and the frozen check 7 of 7. It recorded
1.2's figures in `runs/signoff.csv`. Every project check then passed on the changed layout: the scan
flush through the new chain order, four-state netlist check, SLVT share, bus layers,
floorplan check with the used spares, bus latencies, the counters' deposit bench and the
register unit bench on the patched RTL, the bump sites and the views check, which failed
in 1.1 and passes on 1.2's views. The release run r04 (`signoff run --release`) then passed on
commit 22ad549 with e02's layout (`SIGNOFF PASS belay_harq_eco1: 31 passed`), with the lock
and the recorded figures compared. The released commit of 1.2 is 6a59566, which adds r04's
record and changes only documents and run records. CI (`.ci/run`) passed on a clean clone of
5d4a161 with an empty HOME in 928 s, the change's function checks included; the commits
after it change only documents and run records. The pending list is
empty.

Release 1.1 is rebuilt from its released commit: `git checkout a556118` in a clean clone,
then `make signoff`. On any later commit, `make signoff-base` runs 1.1's configuration on
the rebuilt base. Release 1.0.1 is rebuilt from ebf0b86.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the second review's five cases, the bump-map review
  (BM-1 to BM-5), the spare-cell review (SP-1 to SP-8) and the release 1.2 review (MO-1
  to MO-6);
* the full-size RTL of every unit, frozen at c7904cc, and the 1.2 patch; the top-level
  testbench, unit benches, the bus-latency bench, the counters' deposit bench (`make
  bench-deposit`), the reference model and both Murphi models, and the 1.2 testbench patch;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), the
  spare stage, the metal-only change stages (`make eco1-final`, views by `make eco1-views`)
  and the sign-off run with the project's checks (`make signoff`);
* releases 1.0 (e9cc056, release run r01), 1.0.1 (ebf0b86, r02), 1.1 (a556118, r03) and
  1.2 (6a59566, r04 on 22ad549); a clone of main holds no tag, so releases are named by
  commit.

Open:

* The feasibility stage judged the change on placement estimates, which put its worst path
  at +105 ps where the routed change measured +21 ps in the flow's timing (+29.7 ps at
  sign-off), because three OAI22 cells came from groups 25 to 35 um away (run record of
  e01). The change closes, but the stage's estimate is not a sound bar for a larger one.
* At the ports a counter of 1.1 behaves as one of 1.2 whose writes take effect a cycle
  later, so the top-level runs, and with them gate-level simulation, check the new counter
  rule only within bounds. The exact write cycle, increments of 4 to 12 and a one-edge core
  reset at the write are checked in the deposit variant and the register unit bench on the
  patched RTL, and increment bits 2 and 3 of the netlist rest on equivalence (MO-5).
* Mutant survivors 0, 90, 102 and 106 are explained in the testbench manual (Mutants and
  coverage); the bars are met.
* The counters' saturation and the exact-cycle counter checks run outside sign-off's run
  list, in `make signoff`'s project checks and in CI in the simulator alone.
* Three kinds of branch stay unreached, each with its reason in the testbench manual.

Figures that rest on the SRAM macros' typical-only timing and power views are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (plan, floorplan, clocking, unit details), interface specification, bus plan, integration notes and pin order, design review, project checks, unit manuals |
| `rtl/` | SystemVerilog RTL, one module per file, frozen at release 1.1; `rtl/models/` holds the macros' behavioural models |
| `eco/` | release 1.2: RTL and testbench patches, the change's design file, the base digests and one script per change stage |
| `tb/` | top-level testbench, unit benches under `tb/units/`, bus-latency, X and scan-flush benches |
| `model/` | Python reference model, base-graph generator, Murphi models of the process protocol and the control pipeline |
| `tests/cases/` | vectors written by the project's own generators |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per layout stage, the stage settings and the make rules of the back half |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
| `make bench` | the top-level testbench's twelve runs in Verilator (1.1); `make eco1-bench` on the patched copy |
| `make bench-deposit` | the testbench's counters run with deposits, in Verilator and in the simulator |
| `make ci-flow` | synthesis, floorplan, scan swap, power grid, spare groups and global placement, with the flow and floorplan checks and their self-tests |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models (outside CI) |
| `make gds views` | clock tree, routing, ECO, fill, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the 1.1 layout from a clean checkout, its digests, the 1.2 change stages, GDS and views, the change's sign-off run and the project checks on it |
| `make signoff-base` | release 1.1's sign-off run and project checks on the rebuilt base |
| `make eco1-final`, `make eco1-views` | the metal-only change's stages (base check, derivation, feasibility, connect, route, final) and its views |
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make clock-report`, `make region-slack` | the project's own checks and reports (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
