# Belay-HARQ

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It stores
each transport block once, as payload, in a paged store of twelve SRAM banks, and
re-encodes it for every transmission: code-block segmentation with CRC24B, LDPC encoding
for both base graphs at every lifting size, and bit selection of the requested redundancy
version with limited-buffer rate matching (TS 38.212). The block is one flat ASAP7 level,
`belay_harq`, at 1.125 GHz, with 20 SRAM macros and one LDPC engine (E = 1).

<img src="doc/images/layout.png" alt="routed layout of belay_harq" width="420">

The picture is the routed block of run f01: twelve page-store banks against the north
edge around the keep-out, the logic band along the south edge, ingest, commands and events
on the west edge and the output stream on the east edge.

## Targets and results

Figures come from the runs named, on the commit named; `runs/` holds the run table and a record
of each run. f01 is the last complete sign-off run. Its layout was built from commit 17ec085;
the RTL was frozen afterwards at c7904cc with two fixes that f01 called for.

| Target (specification) | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty, both modes | 1.125 GHz (0.8888 ns), slack >= 0 | +17.0 ps (sign-off, extracted) | f01, 17ec085 |
| Hold at FF and SS, 8 ps uncertainty, both modes | slack >= 0 | +9.0 ps | f01, 17ec085 |
| APB clock, scan shift clocks | 100 MHz each | met (within the slack above) | f01, 17ec085 |
| Port budgets and skew at port registers | per interface | pass (sign-off constrained, sdc and clocks checks) | f01, 17ec085 |
| Clock pin slew at TT, macros included | at most 60 ps | 35.9 ps worst of 16,517 pins | f01 chain, 17ec085 |
| Static IR drop at SS, bumps as 16 um pads | at most 3% a rail | VDD 3.04%, VSS 3.66% (open) | f01, 17ec085 |
| Utilization at the floorplan | 48% | 47.6% | f01 chain, 17ec085 |
| SLVT share | at most 25% of cells | 5.6% of 91,181 routed cells | f01, 17ec085 |
| Page-store read latency, farthest bank included | at most 6 cycles | 5 | bus-latency bench, c7904cc |
| Ingest write latency | at most 4 cycles | 3, or 4 when a read displaces the beat | bus-latency bench, c7904cc |
| Planned buses on their layers | at least 80% of each bus | 96.4% to 99.9% (10 of 10) | f01, 17ec085 |
| Encode rate, full BG1 code block at Zc = 384 | 320/E + 40 = 360 cycles (E = 1), ratio at most 1.05 | 246 cycles, ratio 0.683 | f01 bench, 17ec085 |
| Cells | about 50,000 (size bar 1.5 x 100,000) | 78,180 after synthesis; 76,838 at c7904cc | f01, 17ec085 |
| Testbench | twelve runs pass | 12 of 12 | f01, 17ec085; `make bench` at c7904cc |
| Coverage | 90% of lines and branches | 99.3% lines, 98.3% branches | f01, 17ec085 |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 17 of 20 | f01, 17ec085 |
| DRC, LVS, routing, equivalence, gate-level simulation | no error | pass | f01, 17ec085 |
| Crossings | every crossing listed and of its scheme | fail at f01 (reset bypass); pass on the frozen RTL | f01, 17ec085; f02, c7904cc |
| Port buffers | every port buffered | fail at f01 (event_tready), fixed in the flow at 11ff0e0, not yet signed off | f01, 17ec085 |
| Power at the workload, SS | (reported) | 162.7 mW | f01, 17ec085 |

## Status

The block is **not signed off**. The last complete sign-off run (f01) ended SIGNOFF FAIL
with 25 checks passed and three failed. The crossing miss is closed on the frozen RTL (f02);
the other two stand in `signoff/pending`.

Closed:

* the specification, interface specification, bus plan and the review table, with every
  finding of the three plan reviews and of the second review's five cases in the RTL;
* the full-size RTL of every unit, the top-level testbench (twelve runs), unit benches, the
  bus-latency bench, the reference model and its py3gpp cross-check, and both Murphi models;
* the layout flow from synthesis to GDS and hand-off views (`make gds views`), meeting timing
  at every corner in both modes, with clean routing, DRC, LVS and equivalence;
* RTL freeze at c7904cc (see the specification's RTL freeze section);
* CI (`.ci/run`): the test command, the sign-off function checks with coverage and mutants, the flow to
  global placement with its checks, equivalence and the early run.

Open:

* Static IR drop: 3.04% on VDD and 3.66% on VSS against 3%, at the supply pins of the
  code-block register files. The power grid over the register files needs more M5 straps.
* The reset crossing passes on the layout of the frozen RTL (run f02, structure and crossings
  only). The port buffer of event_tready is fixed in the flow; the electrical check has not
  been run on f02. In f02 one clock pin reads 60.2 ps of slew at the typical corner against
  60 ps, so its views were not written and no complete sign-off run exists for the frozen RTL.
* The four-state check on a netlist failed on f01's netlist (out_tlast and out_tuser) and
  passes on the placed netlist of c7904cc.
* Mutant survivors 0, 90, 102 and 106 are explained in `tb/README.rst`; the bars are met.
* `signoff run --release` and the hand-off package have not been run. The integration notes
  (`doc/integration.rst`) and the pin order (`doc/pin_order.csv`) are written from run f03
  (f9b4808 rebuilt); `make clock-report` measures the insertion delay and skew at the port
  registers on the routed database, beside the sign-off command's clocks check.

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
`tools/README.rst`, OpenROAD, KLayout's Python module, Verilator, Python 3 with the
packages that `.ci/run` installs, Debian's rumur for `make model`, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the installed sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make test` | reference-model cross-check, unit benches and the bus-latency simulation (the test command of CI) |
| `make bench` | the top-level testbench's twelve runs in Verilator |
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
