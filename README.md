# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.125 GHz, with 20 SRAM macros and one LDPC engine (E = 1).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of release 1.1 (run f08), drawn as cell density: twelve
page-store banks against the north edge around the keep-out (the grey square), the logic
band along the south edge with the process and link tables at its west end and the six
code-block register files at its east end, ingest, commands and events on the west edge and
the output stream on the east edge. The small outlined squares are the 76 groups of spare
cells, on a 29.7 um grid over the band and the corridor round the keep-out, with one more
beside the APB pins on the south edge.

## Targets and results

Figures come from the runs named; `runs/` holds the run table and a record of each run.
Release 1.1 is a fresh layout of the frozen RTL (c7904cc) and its netlist, with spare
cells in the base layers. f08 is `make signoff SIGNOFF_FLAGS=--record` of 1.1 from a clean
clone of c5be0cb, and every figure below comes from it; f07, the first 1.1 layout in the
working build, gave the same final DEF, netlist and SPEF byte for byte.

| Target (specification) | Limit | Result (f08) |
|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 1.125 GHz (0.8888 ns), slack >= 0 | func +39.8 ps, shift +662.6 ps (sign-off, extracted) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +9.8 ps (FF), shift +6.1 ps (FF) |
| APB clock, scan shift clocks | 100 MHz each | met (slack check, 39 of 39) |
| Port budgets and skew at port registers | per interface | pass; core_clk port skew 19.6 ps at SS against 44.4 |
| Clock pin slew at TT, macros included | at most 60 ps | 35.6 ps worst of 16,769 pins |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 1.66%, VSS 2.49% |
| Outline fixed at RTL freeze | die 418.446 x 280.260 um, at most 117,300 um2 | 117,274 um2, held exactly by the floorplan check |
| Utilization at the floorplan | 48% | 48.0% (floorplan log), 47.6% (floorplan check's count); the spares add 270.4 um2, 0.24 points |
| SLVT share | at most 25% of cells | 2.58% |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 (bus-latency bench) |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat (bus-latency bench) |
| Planned buses on their layers | at least 80% of each bus | 97.1% to 99.9% (10 of 10) |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05 | 246 cycles, ratio 0.683 |
| Cells | Estimated at about 50,000 in the specification. Planned at about 77,000 with one engine (E = 1), the size of the first synthesis. The ceiling is 150,000, one and a half times the locked 100,000. | function: 76,818 after synthesis (76,587 without buffers and ties), 89,766 in the final layout with the clock tree and repair buffers; spares: 1,976 (76 groups, 304 flops) |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.7% of lines, 98.7% of branches; 29 of 30 and 17 of 20 (4 survivors, see below) |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass; 0 router markers |
| Project checks: scan flush (spare flops in), four-state netlist check, floorplan and spare rules, sources, counters at saturation | pass | pass on the final layout |
| Power at the workload, SS | (reported) | 163.1 mW |

## Status

The block is **signed off**, and release 1.1 is its current release and the layout to
integrate. Release 1.1 adds 76 groups of spare cells (1,976 cells, 304 of them flops) to
the base layers, so that a later functional change can be made in the metal and via layers
alone (specification, Spare cells; metal-only change procedure). The RTL, synthesized
netlist, constraints, outline, pins, pin order, macro places, grid and bus plan are those
of 1.0, and every cell's place, the chains, the clock tree and the routes are new.

`make signoff SIGNOFF_FLAGS=--record` from a clean clone of c5be0cb (run f08) ended in
`SIGNOFF PASS belay_harq: 28 passed` (not applicable: lock, frozen, antenna, rebuilt,
levels, record), and all eight project checks passed on the final layout, the scan flush
through every chain with the 304 spare flops in. It recorded 1.1's figures in
`runs/signoff.csv`. The release run r03 (`signoff run --release`) then passed on commit
9734535 with f08's layout (`SIGNOFF PASS belay_harq: 30 passed`), with the lock and the
recorded figures compared. The released commit of 1.1 is a556118, which adds r03's
record and changes only documents and run records. The pending list is empty.

Release 1.0.1 is rebuilt from its own commit: `git checkout ebf0b86` in a clean clone,
then `make signoff`. Its layout (runs f04 and f06) has no spare cells.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the second review's five cases, the bump-map review
  (BM-1 to BM-5) and the spare-cell review (SP-1 to SP-5, and SP-6 to SP-8 found while
  building 1.1);
* the full-size RTL of every unit, frozen at c7904cc; the top-level testbench, unit benches
  (the scheduler's two-cycle window of model finding D1 among them), the bus-latency bench,
  the counters' deposit bench (`make bench-deposit`), the reference model and both Murphi
  models;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), the
  outline fixed in the floorplan settings, the grid designed to the SoC's bump map, the
  spare stage (`make spares`) and the sign-off run with the project's checks (`make
  signoff`);
* releases 1.0 (released commit e9cc056, release run r01), 1.0.1 (released commit
  ebf0b86, release run r02) and 1.1 (released commit a556118, release run r03 on 9734535); a clone of main holds
  no tag, so releases are named by commit;
* CI: `.ci/run` passed on a clean clone of 9734535 with an empty HOME in 915 s, beside
  the release run r03. The last landing passed CI in 793 s.

Open:

* The views check fails in the shift mode at SS on scan_in[0] and scan_in[15], by 7.2 and
  3.9 ps against a tolerance of 3 ps, because those chains now start at spare flops whose
  D is tied (run record of f08). The model is the pessimistic side in both. Keeping spare
  flops off the head of a chain needs a new layout and is left to the next one.
* No metal-only change has been made. The procedure is written, but the placed-design
  check has no option yet for the spares that a change uses.
* Sign-off's lock check had nothing to compare in f08, because the clean clone lay outside
  the folder that holds the lock; the lock was compared in the release run r03 and in CI.
* Mutant survivors 0, 90, 102 and 106 are explained in the testbench manual (Mutants and
  coverage); the bars are met.
* The counters' saturation is checked only by the deposit variant, which reaches inside the
  block and so runs outside sign-off's run list (in `make signoff`'s project checks, and in
  CI in the simulator alone).
* Three kinds of branch stay unreached, each with its reason in the testbench manual: the
  rate matcher's packet-queue-full wait, the segmenter's CB_FINISH wait and six branches of
  the process table, which no input of the assembled block reaches.

Figures that rest on the SRAM macros' typical-only timing and power views are estimates.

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
| `make bench` | the top-level testbench's twelve runs in Verilator |
| `make bench-deposit` | the testbench's counters run with deposits, in Verilator and in the simulator |
| `make ci-flow` | synthesis, floorplan, scan swap, power grid, spare groups and global placement, with the flow and floorplan checks and their self-tests |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models (outside CI) |
| `make gds views` | clock tree, routing, ECO, fill, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the whole flow from a clean checkout to GDS and the sign-off run |
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make clock-report`, `make region-slack` | the project's own checks and reports (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
