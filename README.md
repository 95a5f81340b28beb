# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.25 GHz, with 20 SRAM macros and one LDPC engine (E = 1). Release 2.0
places release 1.4's design on a compact outline of 93,873 um2, 20% below 1.4's.
The figures in this README come from commit c8af4f2 (run f15).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of release 2.0 (run c01, whose layout f15 rebuilt), drawn
as cell density: twelve page-store banks against the north edge around the keep-out (the
grey square), the logic band along the south edge with the process and link tables at its
west end and the six code-block register files at its east end, ingest, commands and
events on the west edge and the output stream on the east edge. The small outlined squares
are the 53 groups of spare cells; the larger light squares at the foot of each bank and
beside the tables and register files are the 26 clock gates that drive the macro clock
pins. The corridor round the keep-out holds the read stations and the segmenter's row
registers.

## Targets and results

Figures come from the runs named; `runs/` holds the run table and a record of each run.
Release 2.0 is release 1.4's function, RTL, ports, pin order, clocks and targets on a die
of 375.462 x 250.020 um. f15 is `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of c8af4f2, and every figure below comes from it unless another run is named.

| Target (specification) | Limit | Result (f15) |
|---|---|---|
| Die area (release 2.0's outline, a goal of the sign-off configuration) | at most 94,000 um2; the locked limit is 117,300 um2 | 93,873 um2 (375.462 x 250.020 um; 1.4: 117,274 um2) |
| Utilization at the floorplan | starting utilization 48% (1.0 to 1.4); 2.0 planned at 60% (specification, Floorplan) | 60.0% (1.4: 48.0%) |
| Core clock period (release 1.4's speed grade, a goal of the sign-off configuration) | at most 0.800 ns (1.25 GHz); the locked limit is 0.8888 ns | 0.800 ns |
| Power at the workload, SS (release 1.3's own target, a goal of the sign-off configuration) | at most 120 mW | 98.7 mW, of which 60 mW are the power settings' fixed macro figures (1.4: 99.1 mW) |
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | slack >= 0 at 800 ps | func +10.4 ps, shift +562.0 ps (sign-off, extracted; 1.4: +17.2 ps) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +10.0 ps, shift +10.0 ps (1.4: +3.0 ps) |
| APB clock, scan shift clocks | 100 MHz each | met (slack check) |
| Port budgets and skew at port registers | per interface; skew at most 40.0 ps (5% of the period) | pass; core_clk port skew 8.3 ps at SS |
| Mean insertion delay | reported for the SoC's balance (no longer held to 1.3's) | core_clk 306.3 / 187.6 ps at SS / FF, apb_clk 64.8 / 38.3 ps (clock report; 1.4: 308.0 / 189.7 ps) |
| Clock pin slew at TT, macros and clock gates included | at most 60 ps | 35.9 ps (sign-off); 43.1 ps with the gates' inputs (views stage) |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 0.72%, VSS 1.09%; 0.15% and 0.14% over the bank tops, north of the last VDD row (39 VDD and 34 VSS sites) |
| Pins, pin order | 1.4's order along each edge, sides and layers | 530 pins in 1.4's order (pin order kept); pins and die equal the new pin places table (pin places check) |
| SLVT share | at most 25% of cells | 8.45% (1.4: 7.11%) |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 (bus-latency bench) |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat (bus-latency bench) |
| Planned buses on their layers | at least 80% of each bus | 97.0% to 99.9% (10 of 10) |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05; not above 246 | 246 cycles, ratio 0.683 |
| Cells | Estimated at about 50,000 in the specification, planned at about 77,000 with one engine (E = 1); ceiling 150,000 | 77,064 after synthesis; 92,849 standard cells in the final layout with the clock tree, repair buffers and 1,378 spares |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12 at 800 ps; 99.6% of lines, 98.6% of branches; 29 of 30 and 15 of 20 |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass (gate-level simulation 24 of 24); 0 router markers |
| Project checks: scan flush, four-state netlist check, SLVT, bus layers, floorplan and spare rules, bus latencies, sources, counters with deposits, views, pin places, pin order kept, clock report | pass | pass (12 of 12) |

## Status

Release 2.0 is **signed off at 93,873 um2 and 1.25 GHz**. `make signoff` from a clean
clone of c8af4f2 (run f15) ends in `SIGNOFF PASS belay_harq: 29 passed`, with the period,
power and die-area goals met and all 12 project checks passing; nothing is open, and
`tb/pending` holds only the held list's own lines. The release run r07 (`signoff run
--release` in f15's clone, moved on to 7c5cfa6, with f15's build folder) ends in
`SIGNOFF PASS belay_harq: 30 passed`, with the lock and the recorded figures compared. The
released commit of 2.0 is c2ce85d, which adds r07's record. After c8af4f2 it changes only
documents, run records and three report scripts, and the commits after it change only
documents. CI (`.ci/run`) passed on a clean clone of 7c5cfa6 with an
empty HOME (771 s), and its sign-off function run must pass lock, design, bench, coverage
and mutants with nothing open.

The outline is derived in the specification (Floorplan) from the bank row: five banks west
of the keep-out and seven east of it, 12 um channels, the keep-out at 45% of the width and
bank 5 8.034 um from it after rounding to whole sites (design review CO-1 and CO-3). The
floorplan is planned at 60% utilization, where 1.0 to 1.4 kept the specification's
starting utilization of 48%, from which 2.0 recovers the area (CO-4). The pins keep 1.4's
order and layers, repacked on the 79 um band edge, and the bump map gives 39 VDD and 34 VSS
sites (CO-2). Run c01, the same layout, was judged at placement and global route: the
congestion over the encoder's shift networks in the east band has free tracks on every
edge, and setup was met before detailed routing (run record of c01). One project check
needed a fix: the routed scan chain trace did not pass through a clock inverter that the
repair had used as a repeater.

Release 1.4 stays signed off at its own outline (released commit 8904932). Rebuilt from
that commit beside the same lock on this machine (run b03, `make signoff` in a clean clone
of 8904932), it gives `LOCK PASS`, then `SIGNOFF PASS belay_harq: 30 passed` with the 18
recorded figures of 1.4 found again, and all 11 of its project checks pass. Release 1.3
(1.125 GHz) is rebuilt from 63df81b, release 1.2 from 6a59566 and release 1.1 from a556118
(`git checkout` in a clean clone, then `make signoff`); release 1.0.1 from ebf0b86. Those
were not rebuilt on this machine.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the bump-map review (BM-1 to BM-5), the spare-cell review
  (SP-1 to SP-8), the release 1.2 review (MO-1 to MO-6), the release 1.3 review (PR-1
  to PR-6), the release 1.4 review (SG-1 to SG-6) and the release 2.0 review (CO-1 to
  CO-5);
* the full-size RTL of every unit with 1.2's function, 1.3's clock gates and 1.4's
  scheduler form; the top-level testbench, unit benches, the bus-latency bench, the
  counters' deposit bench, the reference model and both Murphi models;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), with the
  pins from the committed table, the macro gates beside their pins, the clock trim stage
  and the sign-off run with the project's checks (`make signoff`);
* release 2.0's outline, pin places (`doc/pin_places.csv`, written by
  `make pin-places-doc`), pin order in 1.4's order, bump map, spare groups, station places
  and stage budgets, with the views of f15;
* releases 1.0 (e9cc056), 1.0.1 (ebf0b86), 1.1 (a556118), 1.2 (6a59566), 1.3 (63df81b),
  1.4 (8904932) and 2.0 (c2ce85d); a clone of main holds no tag, so releases are named by
  commit.

Open:

* Setup slack at SS is +10.4 ps (1.4: +17.2 ps). The closest paths in the flow's timing
  are event_tready into event_tvalid, the segmenter's code-block write data and
  out_tready into out_tdata (run record of c01).
* Global route left 244 gcell edges over the adjusted capacity, every one with free
  tracks, 177 of them over the encoder's shift networks in the east band. A change there
  has less room than on 1.4's outline.
* The capture and decode registers of the six mouths and the segmenter's row registers
  stand in the corridor round the keep-out near the banks' read pins, not at the channel
  mouths that the plan names; 1.4's layout (b03) places them the same way. The read gather
  meets its latency and layers.
* The channels keep 12 um; 1.4's routed channel density was not measured, so no channel
  was narrowed.
* The macro clock pins arrive between 6.9 ps before and 51.1 ps after the registers' mean
  at SS; register files 1, 3 and 4 are the latest. The gates' feeds are chosen by distance,
  not by arrival.
* Synthesis maps some flops to SLVT whose own clock-to-output is not on a failing path,
  against the review's rule SG-3 (trial a03 showed the cost of mapping every flop to RVT).
* Sign-off's clock slew item reads the register and macro clock pins; the clock gates'
  own inputs are held only by the views stage's bar.
* No cell was moved to a higher threshold voltage after closure, and no repair or hold
  buffer was removed.
* Mutant survivors are explained in the testbench manual (Mutants and coverage). The stream
  benches still find a fault in identical data only where the stream is paced or ready
  falls, and do not check the unit's outputs at the first edge in reset; these and the
  other known weaknesses are listed in the testbench manual.
* The counters' saturation and the exact-cycle counter checks run outside sign-off's run
  list, in `make signoff`'s project checks and in CI in the simulator alone. Three kinds of
  branch stay unreached, each with its reason in the testbench manual.
* The abstract LEF covers the keep-out as an obstruction, so the monitor's placement is to
  be checked against the layout (integration notes, Keep-out).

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
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make pin-order-kept`, `make pin-places`, `make pin-places-doc`, `make clock-report`, `make power-breakdown`, `make region-slack`, `make path-classes`, `make stage-slack`, `make picture-final` | the project's own checks and reports (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
