# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.125 GHz, with 20 SRAM macros and one LDPC engine (E = 1).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of run f04, drawn as cell density: twelve page-store banks
against the north edge around the keep-out (the grey square), the logic band along the
south edge with the process and link tables at its west end and the six code-block register
files at its east end, ingest, commands and events on the west edge and the output stream
on the east edge.

## Targets and results

Figures come from the runs named, on the commit named; `runs/` holds the run table and a
record of each run. f04 is the complete sign-off run of the frozen RTL (c7904cc), made with
the flow, constraints and sign-off configuration of commit cba6ab8. f06 is `make signoff`
of release 1.0.1 from a clean clone of 705e50a: it rebuilt f04's layout byte for byte,
every figure of f04 repeated, and the testbench rows come from it.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty, both modes | 1.125 GHz (0.8888 ns), slack >= 0 | +35.9 ps (sign-off, extracted) | f04, cba6ab8 |
| Hold at SS, TT and FF, 8 ps uncertainty, both modes | slack >= 0 | +8.9 ps (shift, FF) | f04, cba6ab8 |
| APB clock, scan shift clocks | 100 MHz each | met (slack check, 39 of 39) | f04, cba6ab8 |
| Port budgets and skew at port registers | per interface | pass; core_clk port skew 13.7 ps at SS against 44.4 | f04, cba6ab8 |
| Clock pin slew at TT, macros included | at most 60 ps | 34.0 ps worst of 16,465 pins | f04, cba6ab8 |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 1.67%, VSS 2.50% | f04, cba6ab8 |
| Outline fixed at RTL freeze | die 418.446 x 280.260 um, at most 117,300 um2 | 117,274 um2, held exactly by the floorplan check | f04, cba6ab8 |
| Utilization at the floorplan | 48% | 48.0% (floorplan log), 47.6% (floorplan check's count) | f04, cba6ab8 |
| SLVT share | at most 25% of cells | 4.86% | f04, cba6ab8 |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 | bus-latency bench, f04, cba6ab8 |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat | bus-latency bench, f04, cba6ab8 |
| Planned buses on their layers | at least 80% of each bus | 97.5% to 99.8% (10 of 10) | f04, cba6ab8 |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05 | 246 cycles, ratio 0.683 | f04, cba6ab8 |
| Cells | Estimated at about 50,000 in the specification. Planned at about 77,000 with one engine (E = 1), the size of the first synthesis. The ceiling is 150,000, one and a half times the locked 100,000. | 76,818 after synthesis, 76,587 without buffers and ties as sign-off counts them | f04, cba6ab8 |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.7% of lines, 98.7% of branches; 29 of 30 and 17 of 20 (4 survivors, see below) | f06, 705e50a |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass; 0 router markers | f04, cba6ab8 |
| Project checks: scan flush, four-state netlist check, floorplan, sources, counters at saturation | pass | pass on the final layout | f06, 705e50a |
| Power at the workload, SS | (reported) | 163.1 mW | f04, cba6ab8 |

## Status

The block is **signed off**, and release 1.0.1 is its current release. Release 1.0.1
changes no RTL, constraint or layout script of 1.0: it adds the interface specification's
page-store layout and exact counter rules, and testbench checks of the slot counter's wrap,
the ECC event and counts, the counters' saturation and three unreached branches. Every new
check passed on the RTL of 1.0 (run b01), so no behaviour of 1.0 was found wrong and no
functional ECO was made. The layout to integrate is 1.0.1's, which is 1.0's rebuilt.

`make signoff` from a clean clone of 705e50a (run f06) ended in `SIGNOFF PASS belay_harq:
30 passed` (not applicable: frozen, antenna, rebuilt, levels), and all eight project checks
passed on the final layout. It rebuilt the layout with the same final DEF, netlist and SPEF
as run f04, byte for byte. The pending list is empty.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the second review's five cases and the bump-map review
  (BM-1 to BM-5);
* the full-size RTL of every unit, frozen at c7904cc; the top-level testbench, unit benches
  (the scheduler's two-cycle window of model finding D1 among them), the bus-latency bench,
  the counters' deposit bench (`make bench-deposit`), the reference model and both Murphi
  models;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), the
  outline fixed in the floorplan settings, the grid designed to the SoC's bump map, and the
  sign-off run with the project's checks (`make signoff`);
* release 1.0: the release run r01 (`signoff run --release`) passed on commit f224e42 with
  f04's layout, and the released commit is e9cc056, which adds only the release notes and
  r01's record (a clone of main holds no tag, so releases are named by commit);
* release 1.0.1: the release run r02 (`signoff run --release`) passed on commit 427c08c
  with f06's layout, and the released commit is ebf0b86, which adds only documents and run
  records to it (see the release notes in `doc/`);
* CI: the landing of 06637b8 passed CI in 743 s. `.ci/run` also passed on a clean clone of
  705e50a with an empty HOME in 791 s, beside a sign-off run on the same machine.

Open:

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
| `make ci-flow` | synthesis, floorplan, scan swap, power grid and global placement, with the flow and floorplan checks and their self-tests |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models (outside CI) |
| `make gds views` | clock tree, routing, ECO, fill, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the whole flow from a clean checkout to GDS and the sign-off run |
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make clock-report` | the project's own checks (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
