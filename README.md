# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.25 GHz, with 20 SRAM macros and one LDPC engine (E = 1), on a die of
93,873 um2. Release 2.0.1 mends two faults of release 2.0's process-table control (a
command held in the command port could lose its block to an eviction, and a release of a
busy block whose expiry already waited was dropped) and is laid out again on 2.0's
outline. The figures in this README come from commit 95a154b (run f18).

<img src="doc/images/layout.png" alt="final layout of belay_harq" width="420">

The picture is the final layout of release 2.0.1 (run f18), drawn as cell density: twelve
page-store banks against the north edge around the keep-out (the grey square), the logic
band along the south edge with the process and link tables at its west end and the six
code-block register files at its east end, ingest, commands and events on the west edge
and the output stream on the east edge. The small outlined squares are the 53 groups of
spare cells; the larger light squares at the foot of each bank and beside the tables and
register files are the 26 clock gates that drive the macro clock pins. The corridor round
the keep-out holds the read stations and the segmenter's row registers.

## Targets and results

Figures come from the runs named; `runs/` holds the run table and a record of each run.
Release 2.0.1 is release 2.0's outline, ports, pin order, clocks and targets with the two
control fixes. f18 is `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
95a154b, and every figure below comes from it unless another run is named.

| Target (specification) | Limit | Result (f18) |
|---|---|---|
| Die area (release 2.0's outline, a goal of the sign-off configuration) | at most 94,000 um2; the locked limit is 117,300 um2 | 93,873 um2 (375.462 x 250.020 um; 1.4: 117,274 um2) |
| Utilization at the floorplan | starting utilization 48% (1.0 to 1.4); 2.0 planned at 60% (specification, Floorplan) | 60.0% (1.4: 48.0%) |
| Core clock period (release 1.4's speed grade, a goal of the sign-off configuration) | at most 0.800 ns (1.25 GHz); the locked limit is 0.8888 ns | 0.800 ns |
| Power at the workload, SS (release 1.3's own target, a goal of the sign-off configuration) | at most 120 mW | 99.1 mW, of which 60 mW are the power settings' fixed macro figures (2.0: 98.7 mW) |
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | slack >= 0 at 800 ps | func +5.0 ps, shift +587.1 ps (sign-off, extracted; 2.0: +10.4 ps) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +9.6 ps, shift +9.5 ps (2.0: +10.0 ps) |
| APB clock, scan shift clocks | 100 MHz each | met (slack check) |
| Port budgets and skew at port registers | per interface; skew at most 40.0 ps (5% of the period) | pass; core_clk port skew 14.9 ps at SS |
| Mean insertion delay | reported for the SoC's balance | core_clk 295.3 / 182.4 ps at SS / FF, apb_clk 66.9 / 39.4 ps (clock report; 2.0: 306.3 / 187.6 ps) |
| Clock pin slew at TT, macros and clock gates included | at most 60 ps | 36.9 ps (sign-off); 38.0 ps with the gates' inputs (views stage) |
| Static IR drop at SS, on the SoC's bump map | at most 3% a rail | VDD 0.73%, VSS 1.09%; 0.16% and 0.14% over the bank tops, north of the last VDD row (39 VDD and 34 VSS sites) |
| Pins, pin order | 1.4's order along each edge, sides and layers | 530 pins in 1.4's order (pin order kept); pins and die equal the pin places table (pin places check) |
| SLVT share | at most 25% of cells | 6.42% (2.0: 8.45%) |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 (bus-latency bench) |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat (bus-latency bench) |
| Planned buses on their layers | at least 80% of each bus | 97.1% to 99.9% (10 of 10) |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05; not above 246 | 246 cycles, ratio 0.683 |
| Cells | Estimated at about 50,000 in the specification, planned at about 77,000 with one engine (E = 1); ceiling 150,000 | 76,985 after synthesis; 95,839 standard cells in the final layout with the clock tree, repair buffers and 1,378 spares |
| Testbench, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12 at 800 ps; 99.6% of lines, 98.6% of branches; 28 of 30 and 15 of 20 |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings | no error | pass (gate-level simulation 24 of 24); 0 router markers |
| Project checks: scan flush, four-state netlist check, SLVT, bus layers, floorplan and spare rules, bus latencies, sources, counters with deposits, views, pin places, pin order kept, clock report | pass | pass (12 of 12) |

## Status

Release 2.0.1 is **signed off at 93,873 um2 and 1.25 GHz**. `make signoff` from a clean
clone of 95a154b (run f18) ends in `SIGNOFF PASS belay_harq: 29 passed`, with the period,
power and die-area goals met and all 12 project checks passing; nothing is open, and
`tb/pending` holds only the held list's own lines. The release run r08 (`signoff run
--release` in f18's clone, moved on to 54c357e, with f18's build folder) ends in `SIGNOFF
PASS belay_harq: 30 passed`, with the lock and the recorded figures compared. The released
commit of 2.0.1 is a34d92f, which adds r08's record. After 95a154b it changes only
documents, run records, the control bench, its self-test and CI's list of self-tests. CI
(`.ci/run`) passed on a clean clone of 54c357e with an empty HOME (802 s), and its sign-off
function run must pass lock, design, bench, coverage and mutants with nothing open. The
commits after a34d92f change documents, and add the lifting run at every lifting size to
`make test` with its self-test in CI (testbench manual, Every lifting size); the RTL,
constraints and layout scripts are still those of 95a154b.

The command port holds one command, and while a transmit or release waits there no
admission of another process starts and none already started evicts (interface
specification, Commands; control unit manual). The release notes (Release 2.0.1) list what
changed from 2.0 at the ports and in the layout.

Release 2.0 stays buildable from its released commit c2ce85d. Release 1.4 stays signed off
at its own outline (released commit 8904932); rebuilt from that commit beside the same lock
on an earlier machine (run b03), it gave `SIGNOFF PASS belay_harq: 30 passed` with the 18
recorded figures of 1.4 found again. Release 1.3 (1.125 GHz) is rebuilt from 63df81b,
release 1.2 from 6a59566 and release 1.1 from a556118 (`git checkout` in a clean clone,
then `make signoff`); release 1.0.1 from ebf0b86. Release 1.2 is a metal-only change of
1.1: its change stages, patches and configuration are kept in `eco/`, outside this tree's
build and CI, and run at 6a59566. None of these was rebuilt on this machine.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the plan reviews, the bump-map review (BM-1 to BM-5), the spare-cell review
  (SP-1 to SP-8), the release 1.2 review (MO-1 to MO-6), the release 1.3 review (PR-1
  to PR-6), the release 1.4 review (SG-1 to SG-6) and the release 2.0 review (CO-1 to
  CO-5);
* the full-size RTL of every unit with 1.2's function, 1.3's clock gates, 1.4's scheduler
  form and 2.0.1's control fixes; the top-level testbench, unit benches, the bus-latency
  bench, the counters' deposit bench, the reference model and both Murphi models;
* the layout flow from synthesis to GDS and the hand-off views (`make gds views`), with the
  pins from the committed table, the macro gates beside their pins, the clock trim stage
  and the sign-off run with the project's checks (`make signoff`);
* release 2.0's outline, pin places (`doc/pin_places.csv`, written by
  `make pin-places-doc`), pin order in 1.4's order, bump map, spare groups, station places
  and stage budgets, kept by 2.0.1, with the views of f18;
* releases 1.0 (e9cc056), 1.0.1 (ebf0b86), 1.1 (a556118), 1.2 (6a59566), 1.3 (63df81b),
  1.4 (8904932), 2.0 (c2ce85d) and 2.0.1 (a34d92f); a clone of main holds no tag, so
  releases are named by commit.

Open:

* Setup slack at SS is +5.0 ps (2.0: +10.4 ps). The closest paths start at the stream and
  command inputs (cmd_valid, event_tready, ingest_tvalid) and end at their port registers,
  behind the 445 ps input budget and hold buffers for the 0 ps minimum; in the flow's
  timing the closest is cmd_valid into the command register at +0.7 ps, with 50 port
  endpoints below 25 ps (run record of f18).
* The clock tree stage and the stages after it up to the ECO read the port budgets at load,
  on estimated wires, so their repair saw the port paths up to about 12 ps better than
  sign-off does; only the ECO and final stages read them again after extraction.
* The static drop on VSS in the corridor just south of the keep-out is 6.37 mV (1.01%),
  against 2.92 mV in the bank field of 2.0 (run record of f18); the rail's worst stays at
  the register files (1.09%).
* Global route left 157 gcell edges over the adjusted capacity after repair, every one
  with free tracks, most over the encoder's shift networks in the east band.
* The capture and decode registers of the six mouths and the segmenter's row registers
  stand in the corridor round the keep-out near the banks' read pins, and mouth 4's
  bank-side registers stand about 120 um west of banks 8 and 9, not at the channel mouths
  that the plan names; 1.4's and 2.0's layouts place them the same way. The read gather
  meets its latency and layers.
* The channels keep 12 um; 1.4's routed channel density was not measured, so no channel
  was narrowed.
* The macro clock pins arrive 22.9 to 49.3 ps after the registers' mean at SS, later than
  in 2.0 by the repeater on each gate's feed; register files 1 and 2 are the latest. The
  gates' feeds are chosen by distance, not by arrival.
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
* The control bench's held-command cases judge an outcome by the cycle in which the
  command is taken, and the case behind a full queue lets the chain run again 1,500 cycles
  after the descriptor, because the admission waits for the held transmit.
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
| `make test` | reference-model cross-check, unit benches, the bus-latency simulation and the lifting run at every lifting size (the test command of CI) |
| `make bench` | the top-level testbench's twelve runs in Verilator |
| `make bench-deposit` | the testbench's counters run with deposits, in Verilator and in the simulator |
| `make ci-flow` | synthesis, floorplan, scan swap, power grid, spare groups and global placement, with the flow and floorplan checks and their self-tests |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make model` | the Murphi models (outside CI) |
| `make lifting-set-sweep` | the lifting run at every lifting size on each one-entry change of the segmenter's set table (outside CI) |
| `make gds views` | clock tree, routing, clock trim, ECO, fill, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | the layout from a clean checkout, GDS and views, the sign-off run and the project checks on it |
| `make checks`, `make bus-layers`, `make check-floorplan`, `make pin-order`, `make pin-order-kept`, `make pin-places`, `make pin-places-doc`, `make clock-report`, `make power-breakdown`, `make region-slack`, `make path-classes`, `make stage-slack`, `make picture-final` | the project's own checks and reports (see the project checks document) |
| `.ci/run` | what CI runs on every landing |

`build/` is the build folder; it may be a link to a cache folder. Tool-specific commands
and options live only in `tools/`.
