# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.25 GHz, with 20 SRAM macros and one LDPC engine (E = 1).
The figures in this README come from commit cec01c5 (run f13, whose layout equals run f12's
byte for byte).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of release 1.4 (run f12, the same as f13's), drawn as cell
density: twelve page-store banks against the north edge around the keep-out (the grey
square), the logic band along the south edge with the process and link tables at its west
end and the six code-block register files at its east end, ingest, commands and events on
the west edge and the output stream on the east edge. The small outlined squares are the 76 groups of spare
cells; the larger light squares at the foot of each bank and beside the tables and
register files are the 26 clock gates that drive the macro clock pins.

## Targets and results

Figures come from the runs named; `runs/` holds the run table and a record of each run.
Release 1.4 is a new layout of release 1.3's function with the core clock at 800 ps
(1.25 GHz), with the same outline, pins, pin order and bump map. f13 is `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of cec01c5, and every figure below comes from it
unless another run is named. Its synthesized netlist, final DEF, netlist and SPEF and its
recorded figures equal those of f12 (71582fc), so f12's run records describe the same
layout.

| Target (specification) | Limit | Result (f13) |
|---|---|---|
| Core clock period (release 1.4's speed grade, a goal of the sign-off configuration) | at most 0.800 ns (1.25 GHz); the locked limit is 0.8888 ns | 0.800 ns |
| Power at the workload, SS (release 1.3's own target, a goal of the sign-off configuration) | at most 120 mW | 99.1 mW at 1.25 GHz, of which 60 mW are the power settings' fixed macro figures (1.3: 95.2 mW at 1.125 GHz) |
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | slack >= 0 at 800 ps | func +17.2 ps, shift +559.7 ps (sign-off, extracted) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +3.0 ps (FF), shift +3.0 ps (FF) |
| APB clock, scan shift clocks | 100 MHz each | met (slack check) |
| Port budgets and skew at port registers | per interface; skew at most 40.0 ps (5% of the period) | pass; core_clk port skew 15.2 ps at SS |
| Mean insertion delay against 1.3's (the SoC's balance point) | within 10 ps at SS and FF | core_clk 308.0 / 189.7 ps (1.3: 308.9 / 191.8), apb_clk 69.6 / 40.6 ps (1.3: 66.1 / 38.6) |
| Clock pin slew at TT, macros and clock gates included | at most 60 ps | 34.9 ps (sign-off); 41.9 ps with the gates' inputs (views stage) |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 0.74%, VSS 1.09% |
| Outline, pins, pin order | 1.3's | die 418.446 x 280.260 um; 530 pins and the die equal 1.3's (pin places check) |
| Utilization at the floorplan | 48% | 48.0% |
| SLVT share | at most 25% of cells | 7.11% (1.3: 3.32%) |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 (bus-latency bench) |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat (bus-latency bench) |
| Planned buses on their layers | at least 80% of each bus | 97.1% to 99.9% (10 of 10) |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05; not above 1.3's 246 | 246 cycles, ratio 0.683 |
| Cells | Estimated at about 50,000 in the specification, planned at about 77,000 with one engine (E = 1); ceiling 150,000 | 77,064 after synthesis; 93,388 standard cells in the final layout with the clock tree, repair buffers and 1,976 spares |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12 at 800 ps; 99.6% of lines, 98.6% of branches; 29 of 30 and 15 of 20 |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass (gate-level simulation 24 of 24); 0 router markers |
| Project checks: scan flush, four-state netlist check, SLVT, bus layers, floorplan and spare rules, bus latencies, sources, counters with deposits, views, pin places, clock report | pass | pass (11 of 11) |

## Status

Release 1.4 is **signed off at 1.25 GHz**. `make signoff` from a clean clone of cec01c5
(run f13) ends in `SIGNOFF PASS belay_harq: 29 passed`, with the period and power goals
met and all 11 project checks passing; nothing is open, and `tb/pending` holds only the
held list's own lines. The held sign-off bench of 1.4 asserts rst_n 0.45 ns after the pclk
edge in its reset_core run. 1.2's bench waited 0.5 ns, which at 0.8 ns put the reset
exactly on a clk rising edge, so f12 ended OPEN on that run, on both netlists and on
coverage and mutants (design review SG-6). The release run r06 (`signoff run --release`
in f13's clone, moved on to 01d4db8, with f13's build folder) ends in `SIGNOFF PASS
belay_harq: 30 passed`, with the lock and the recorded figures compared. The released
commit of 1.4 is 8904932, which adds r06's record. After cec01c5 it changes only unit
benches, CI, documents and run records, and the commits after it change only documents.
CI (`.ci/run`) passed on clean clones of 97a8ec7 (642 s) and 85d5356 (578 s) with an
empty HOME, and its sign-off function run must pass lock, design, bench, coverage and
mutants with nothing open.

Release 1.3's commit 63df81b holds the bench with the 0.5 ns delay, so its sign-off beside
the held files of 1.4 reports the bench file as changed (`fail files: 1 of 12 locked files
are missing or changed: tb/belay_harq_tb.sv`) and ends in SIGNOFF FAIL on the lock check.
Run f14, that rebuild in full (`make signoff` in a clean clone of 63df81b), gave `SIGNOFF
FAIL belay_harq (not signed off): 29 passed; failed: lock`: every other check passed,
reset_core among them, since at 888.8 ps the 0.5 ns delay never meets a clk edge, the
record check found 1.3's figures again, and all 11 project checks passed (run record of
f13 and r06).

1.4 keeps 1.3's function (CAPABILITY version 2), with the core clock at 800 ps and every
other budget at its absolute value. Threshold voltage and sizing closed the period:
synthesis and the layout's repairs took failing paths to LVT and SLVT cells
(specification, Release 1.4). The baseline of 1.3's layout at 800 ps, 663 failing
endpoints and -65.7 ps, and each step's effect are in the run records of m01 and a01, f10,
and f11 to a04. Two faults found on the way were fixed: the macro gates' feed drivers
(SG-4) and the scheduler's eligibility bit in the four-state netlist check (SG-5).

Release 1.4 is rebuilt from 8904932, release 1.3 (1.125 GHz) from 63df81b, release 1.2
from 6a59566 and release 1.1 from a556118 (`git checkout` in a clean clone, then `make
signoff`); release 1.0.1 from ebf0b86.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the bump-map review (BM-1 to BM-5), the spare-cell review
  (SP-1 to SP-8), the release 1.2 review (MO-1 to MO-6), the release 1.3 review (PR-1
  to PR-6) and the release 1.4 review (SG-1 to SG-3, and SG-4 to SG-6 found while
  building it);
* the full-size RTL of every unit with 1.2's function and 1.3's clock gates; the top-level
  testbench, unit benches (the SRAM wrappers' gates, a core reset with every gated bank
  loaded, the event and output streams under toggling and stalled ready with duplicated
  and lost beats found by position and core resets in mid-stream, and the scheduler with a
  broadcast in the cycle of a grant among them),
  the bus-latency bench, the counters' deposit bench, the reference model and both Murphi
  models;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), with the
  pins from the committed table, the macro gates beside their pins, the clock trim stage
  and the sign-off run with the project's checks (`make signoff`);
* the speed grade's baseline by region and path class (run m01) and the threshold step
  (runs a01 to a04), with the path class and bus stage slack reports;
* releases 1.0 (e9cc056), 1.0.1 (ebf0b86), 1.1 (a556118), 1.2 (6a59566) and 1.3
  (63df81b); a clone of main holds no tag, so releases are named by commit.
* release 1.4 at 800 ps (8904932), signed off by f13 with the release run r06 (Status),
  with its views.

Open:

* Setup slack at SS is +17.2 ps (cmd_valid into the command register), against +29.3 ps
  in 1.3 at 888.8 ps, and hold at FF +3.0 ps (ingest_tdata into the ingest port register,
  whose clock arrives after the mean from which the input budgets count), against +9.4 ps
  (f13; run record of f12).
* The macro clock pins arrive between 1.0 ps before and 52.9 ps after the registers' mean
  at SS; the gates of banks 8 and 9 and of register files 1 and 4 are fed through clock
  repeaters. The gates' feeds are chosen by distance, not by arrival.
* Synthesis maps some flops to SLVT whose own clock-to-output is not on a failing path,
  against the review's rule SG-3; mapping every flop to RVT (trial a03) cost 3,400 hold
  buffers and setup slack, so it was not taken. Hold at FF is read after every run.
* The clock trim stage reaches about 20 ps either way by the root and leaf buffer sizes. A
  tree that came out further than that from 1.3's mean would fail the clock report.
* Sign-off's clock slew item reads the register and macro clock pins; the clock gates'
  own inputs are held only by the views stage's bar.
* No cell was moved to a higher threshold voltage after closure, and no repair or hold
  buffer was removed.
* Mutant survivors are explained in the testbench manual (Mutants and coverage); the new
  survivor 100 of the scheduler's eligibility AND gets the sched unit bench. The stream
  benches still find a fault in identical data only where the stream is paced or ready
  falls, and do not check the unit's outputs at the first edge in reset; these and the
  other known weaknesses are listed in the testbench manual.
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
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make pin-places`, `make clock-report`, `make power-breakdown`, `make region-slack`, `make path-classes`, `make stage-slack`, `make picture-final` | the project's own checks and reports (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
