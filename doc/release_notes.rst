Belay-HARQ release notes
========================

Release 2.0.1
-------------

Release 2.0.1 mends two faults of the process-table control in release 2.0 and is laid
out again on 2.0's outline, with 2.0's pins, pin order, bump map, spare groups, clocks and
targets. The function is otherwise 2.0's (CAPABILITY version 2). The SoC takes the new
views and insertion delays (integration notes); the pins and the abstract's outline do not
change.

Release 2.0.1 is signed off at 93,873 um2 and 800 ps by run f18, ``make signoff`` from a
clean clone of 95a154b: SIGNOFF PASS with 29 checks, the period, power and die-area goals
and all 12 project checks. The release run r08 (``signoff run --release`` on 54c357e with
f18's build folder) ends in SIGNOFF PASS with 30 checks, the lock and the recorded figures
compared. The released commit is a34d92f, which adds r08's record. Release 2.0 stays
buildable from c2ce85d.

What changes at the ports:

* The command port holds one command. cmd_ready is low from the cycle after a command is
  accepted until the cycle after the process table takes it, as well as while a descriptor
  waits for admission. 2.0 also took a second command into a skid register.
* While a transmit or release waits in the command port, no admission of another process
  starts and an admission already started evicts nothing, so the command is checked before
  its block can be evicted, and the descriptor waits with ingest_tready low. In 2.0 an
  admission behind a transmit held by a full queue, or one issued as a transmit entered the
  port, could evict that transmit's block, and the transmit then ended with an
  empty-process event.
* A release of a busy block whose expiry already waits takes effect, so the block is freed
  once and no expired event is sent. 2.0 dropped such a release and sent the expired event.

The interface specification's Commands section states the port's rules, and the control
unit's manual its issue and decision tables. The control bench has cases for both faults,
and both Murphi models carry the new rules.

What changes in the layout:

* Every macro clock gate joins its feed through a BUFx8 repeater, so no gate's 6 fF clock
  pin loads a long feed net.
* The ECO and final stages read the constraints again after extraction, so the port
  budgets take the reference register that sign-off takes.
* Release 1.2's metal-only change stages and patches are kept in ``eco/``, outside the
  build and CI; they run at 6a59566.

=================================================  ==================================
Die                                                375.462 x 250.020 um, 93,873 um2 (f18, as 2.0)
Core clock period                                  800 ps, 1.25 GHz (f18)
Power at the workload, SS                          99.1 mW, of which 60 mW fixed macro figures (f18; 2.0: 98.7 mW)
Setup slack, SS, func and shift                    +5.0 ps, +587.1 ps (f18; 2.0: +10.4 ps)
Hold slack, FF, func and shift                     +9.6 ps, +9.5 ps (f18; 2.0: +10.0 ps)
core_clk mean insertion, SS and FF                 295.3 ps, 182.4 ps (f18; 2.0: 306.3, 187.6)
apb_clk mean insertion, SS and FF                  66.9 ps, 39.4 ps (f18; 2.0: 64.8, 38.3)
Port skew at SS                                    14.9 ps against 40.0 ps (f18)
Static drop, VDD and VSS                           VDD 0.73%, VSS 1.09% (f18; 2.0: 0.72%, 1.09%)
SLVT share                                         6.42% (f18; 2.0: 8.45%)
Cells after synthesis, in the final layout         76,985; 95,839 standard cells (f18)
Encode rate, bench cycles                          246 cycles a code block, ratio 0.683 (f18)
Coverage, mutants                                  99.6% of lines, 98.6% of branches; 28 of 30, 15 of 20 (f18)
=================================================  ==================================

What 2.0.1 leaves open: setup slack at SS is +5.0 ps, half of 2.0's, with the stream and
command inputs into their port registers closest; the stages before the ECO read the port
budgets on estimated wires; the VSS drop in the corridor south of the keep-out is 1.01%;
the macro clock pins arrive 22.9 to 49.3 ps after the registers' mean; and 2.0's open items
on the read stations in the corridor, the channels, SLVT flops (SG-3), the clock gates'
input slew and the benches' weaknesses.

Release 2.0
-----------

Release 2.0 is release 1.4's design on a compact outline for the SoC's next floorplan,
which places four instances and wants their area back: a die of 375.462 x 250.020 um
(93,873 um2) against 1.4's 418.446 x 280.260 um (117,274 um2), 20% less, still about 3:2
and wider than tall. The function (CAPABILITY version 2), RTL, ports, pin order along each
edge, pin sides and layers, clocks, modes and every target are 1.4's. The die area is a
goal of the sign-off configuration (die_area_um2 at most 94,000), inside the locked limit of
117,300 um2, which does not change. 2.0 is not a drop-in for 1.4: the SoC takes a new
abstract, new pin places, a new bump-site map and new insertion delays (integration notes).

Release 2.0 is signed off at 93,873 um2 and 800 ps by run f15, ``make signoff`` from a
clean clone of c8af4f2: SIGNOFF PASS with 29 checks, the period, power and die-area goals
and all 12 project checks. The same layout was first built and judged at placement and
global route as run c01. The release run r07 (``signoff run --release`` on 7c5cfa6 with
f15's build folder) ends in SIGNOFF PASS with 30 checks, the lock and the recorded figures
compared. The released commit is c2ce85d, which adds r07's record. Release 1.4 stays the signed-off release at its own
outline; rebuilt from 8904932 beside the same lock (run b03), it signs off again with its
recorded figures.

What is new:

* The outline is derived from the bank row (specification, Floorplan): the width from the
  east side's seven banks and three channels with bank 5 at least 8 um from the keep-out
  after rounding to whole sites (8.034 um), the height a little under 3:2. The core is
  371.142 x 245.700 um (6,873 sites, 910 rows), and the logic band is 79.1 um tall.
* The floorplan is planned at 60% utilization, where 1.0 to 1.4 kept the specification's
  starting utilization of 48%; the floorplan setting, the floorplan check and CI take 60%.
* The pins keep 1.4's order along each edge and their layers, repacked on the band edge by
  ``scripts/repack_pins.py`` into a new pin places table; ``make pin-order-kept`` compares
  the routed order with 1.4's.
* The bump map keeps its rule and gives 39 VDD and 34 VSS sites against 50 and 39.
* 53 spare groups against 76, with the same contents, grid and rule; the east column's
  grid point lies just outside the core and its groups move inside (review CO-5).
* The clock tree keeps 1.4's structure, and its mean is no longer held to 1.3's: the clock
  trim stage reports the mean and keeps the tree as built, and the clock report holds no
  reference.
* The routed scan chain trace passes through the clock inverters that the repair uses as
  repeaters (run c01).
* Review rows CO-1 to CO-5.

=================================================  ==================================
Die                                                375.462 x 250.020 um, 93,873 um2 (f15; 1.4: 117,274 um2)
Utilization at the floorplan                       60.0% (1.4: 48.0%)
Core clock period                                  800 ps, 1.25 GHz (f15)
Power at the workload, SS                          98.7 mW, of which 60 mW fixed macro figures (f15; 1.4: 99.1 mW)
Setup slack, SS, func and shift                    +10.4 ps, +562.0 ps (f15)
Hold slack, FF, func and shift                     +10.0 ps, +10.0 ps (f15)
core_clk mean insertion, SS and FF                 306.3 ps, 187.6 ps (f15; 1.4: 308.0, 189.7)
apb_clk mean insertion, SS and FF                  64.8 ps, 38.3 ps (f15; 1.4: 69.6, 40.6)
Port skew at SS                                    8.3 ps against 40.0 ps (f15)
Static drop, VDD and VSS                           VDD 0.72%, VSS 1.09% (f15)
SLVT share                                         8.45% (f15; 1.4: 7.11%)
Cells after synthesis, in the final layout         77,064; 92,849 standard cells (f15)
Encode rate, bench cycles                          246 cycles a code block, ratio 0.683 (f15)
Coverage, mutants                                  99.6% of lines, 98.6% of branches; 29 of 30, 15 of 20 (f15)
=================================================  ==================================

What 2.0 leaves open: setup slack at SS is +10.4 ps against 1.4's +17.2 ps, with the stream
ready inputs and the segmenter's code-block write data closest; global route leaves 244
gcell edges over the adjusted capacity with free tracks, most over the encoder; the read
stations stand in the corridor round the keep-out rather than at the channel mouths, as in
1.4; the channels were not narrowed, since 1.4's channel density was not measured; and
1.4's open items on the macro clock arrivals, SLVT flops (SG-3), the clock gates' input
slew and the stream benches' weaknesses.

Release 1.4
-----------

Release 1.4 is release 1.3's function at a core clock of 1.25 GHz (800 ps), 11% faster,
for the SoC's faster part, and a drop-in for 1.3: the same function (CAPABILITY version 2),
ports, outline, pin places, pin order and bump map, and the mean insertion delay of each
clock within 3.5 ps of 1.3's at SS and FF. Every budget other than the period keeps its
absolute value, so the SoC's side of each path is unchanged. The speed grade is a goal of
the sign-off configuration (period_ns at most 0.800); the locked limit of 888.8 ps stays
the longest that sign-off accepts.

Release 1.4 is signed off at 800 ps by run f13, ``make signoff`` from a clean clone of
cec01c5: SIGNOFF PASS with 29 checks, both goals and all 11 project checks. The held
sign-off bench of 1.4 asserts rst_n 0.45 ns after the pclk edge in its reset_core run,
0.55 ns before the write's setup phase. 1.2's bench waited 0.5 ns, which at 0.8 ns fell
exactly on a clk rising edge (8138.8 ns) where the bench read the ports in the reset's own
time step, so the first sign-off of this layout (f12, 71582fc) ended OPEN on that run, on
both netlists and on coverage and mutants. f13's layout equals f12's byte for byte. The
release run r06 (``signoff run --release`` on 01d4db8 with f13's build folder) ends in
SIGNOFF PASS with 30 checks, the lock and the recorded figures compared. The released
commit is 8904932, which adds r06's record; after cec01c5 it changes only unit benches, CI,
documents and run records.

Release 1.3's commit 63df81b holds the bench with the 0.5 ns delay, so beside the held
files of 1.4 its sign-off reports the bench file as changed and fails the lock check. Its
full rebuild (run f14) passed every other check and all 11 project checks, and found 1.3's
recorded figures again.

What is new:

* The core clock's period is 800 ps in both modes' constraints and the design file, and
  one core period (800 ps) bounds the scan ports, the resets and the crossings. Port skew
  is held to 40.0 ps.
* Synthesis at 800 ps and the layout's repairs move failing paths to LVT and SLVT cells:
  the SLVT share rose from 3.32% to 7.11% (run f12). The bus stations and the cycle counts
  are 1.3's.
* The scheduler writes the eligibility bit of its minimum's winner as the AND of both
  sides at every level (SG-5), because the netlist synthesized at 800 ps left the grant
  unknown after a reset in the four-state check. The function is unchanged.
* The driver of each macro gate's feed net is raised to at least BUFx12f after the gates
  are joined, which the tree builder sized without them (SG-4; run f10 stopped on two
  gate clock inputs at 65.8 ps of slew at TT).
* The clock trim and the clock report hold 1.3's means (308.9 / 191.8 ps on the core
  clock, 66.1 / 38.6 ps on the APB clock).
* New checks and reports: unit benches of the event port and the output stream with ready
  toggling every cycle and stalled, duplicated and lost beats found by position also in
  equal data, and core resets in mid-stream; the scheduler with the only eligible transmit
  at every queue position and a broadcast in the cycle of a grant; each with a self-test.
  The failing endpoints by region and path class (``make path-classes``) and the bus
  stages' slack (``make stage-slack``).
* The interface specification gives the outcome of a broadcast and a grant in one cycle at
  the scheduler.
* CI requires sign-off's lock, design, bench, coverage and mutant checks to pass with
  nothing open.
* Review rows SG-1 to SG-6.

=================================================  ==================================
Core clock period                                  800 ps, 1.25 GHz (f13; 1.3: 888.8 ps)
Power at the workload, SS                          99.1 mW, of which 60 mW fixed macro figures (f13)
Setup slack, SS, func and shift                    +17.2 ps, +559.7 ps (f13)
Hold slack, FF, func and shift                     +3.0 ps, +3.0 ps (f13)
core_clk mean insertion, SS and FF                 308.0 ps, 189.7 ps (f13; 1.3: 308.9, 191.8)
apb_clk mean insertion, SS and FF                  69.6 ps, 40.6 ps (f13; 1.3: 66.1, 38.6)
Port skew at SS                                    15.2 ps against 40.0 ps (f13)
Static drop, VDD and VSS                           VDD 0.74%, VSS 1.09% (f13)
SLVT share                                         7.11% (f13)
Cells after synthesis, in the final layout         77,064; 93,388 standard cells (f13)
Encode rate, bench cycles                          246 cycles a code block, ratio 0.683 (f13)
Coverage, mutants                                  99.6% of lines, 98.6% of branches; 29 of 30, 15 of 20 (f13)
=================================================  ==================================

Run f13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of cec01c5; it ended in
``SIGNOFF PASS belay_harq: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record``, and all 11 project checks passed on its layout. Its recorded figures equal
f12's, since the netlists, DEF and SPEF are the same.

What 1.4 leaves open: setup slack is +17.2 ps and hold at FF +3.0 ps at the ingest input
ports; the macro clock pins arrive up to 52.9 ps after the registers' mean at SS, with four
gates fed through clock repeaters; the clock trim stage reaches about 20 ps either way;
sign-off's clock slew item does not read the clock gates' own inputs, which only the views
stage holds; synthesis maps some flops to SLVT that no failing path needs (SG-3; trial a03
showed that mapping every flop to RVT costs more hold buffers and setup slack); and the
stream benches' remaining weaknesses in the testbench manual.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function that lowers the power at the
workload from 163.1 to 95.2 mW, 42% less, against a target of at most 120 mW. It is the
layout to integrate. Its outline, ports, pin places, pin order and bump map are 1.2's, so an
SoC integrating 1.2 takes 1.3's abstract unchanged, and the mean insertion delay of each
clock stays within 1.3 ps of 1.2's. CAPABILITY still reads version 2.

What is new:

* Every SRAM macro's clock is gated by its own access enable (ce for the twelve banks and
  the two tables, wen and ren for each register file's two clocks), with scan_mode forcing
  every gate on. A wrapper assertion holds that every access cycle has a gated edge.
  This took the macros' own power from 81.8 to 15.7 mW (runs b02 and t01).
* The schedule queue's 32 entries, the event FIFO's 16 entries and the event output data
  are clocked only in a cycle that loads them, 2.0 mW less (run t03).
* Each macro gate (ICGx8DC) stands beside its clock pin and drives it alone. A new stage
  after routing sizes the clock's root and leaf buffers to hold the core clock's mean
  insertion delay to 1.2's (308.9 ps against 309.8 ps at SS).
* The floorplan creates every pin from ``doc/pin_places.csv`` (1.2's pins, recorded from a
  rebuild of 6a59566), because the pin placer followed the netlist and moved 469 of 530
  pins (run b02). ``make pin-places`` compares a layout's pins and die with it.
* The stitching puts a function flop at every chain head, and the views check is one of
  the sign-off checks.
* scan_mode gets a buffer tree, which it lacked (nine clock-gate test enables over the
  slew limit in run b02).
* The 1.2 patches are folded into rtl/ and tb/; the metal-only change stages, the base
  digests and the change's configuration have left the main line.
* New checks: the clock report's macro pins and its bar on the mean insertion delays, the
  power breakdown, the pin places, a unit bench of the SRAM wrappers' gates and a unit
  bench of a core reset with every gated bank loaded, each with a self-test.
* Review rows PR-1 to PR-6.

The repair and hold buffers (about 14,800, 1.4% of the power) were read by cause and kept,
and no cell was moved to a higher threshold voltage, because the standard cells' leakage
is 0.56 mW in all (run record of t01 to t03).

=================================================  ==================================
Power at the workload, SS                          95.2 mW, of which 60 mW fixed macro figures (f09)
Setup slack, SS, func and shift                    +29.3 ps, +655.9 ps (f09)
Hold slack, FF, func and shift                     +9.4 ps, +9.4 ps (f09)
core_clk mean insertion, SS and FF                 308.9 ps, 191.8 ps (f09; 1.2: 309.8, 190.5)
apb_clk mean insertion, SS and FF                  66.1 ps, 38.6 ps (f09; 1.2: 65.1, 38.3)
Static drop, VDD and VSS                           0.70%, 1.04% (f09)
SLVT share                                         3.32% (f09)
Cells after synthesis, in the final layout         76,895; 95,608 standard cells (f09)
Encode rate, bench cycles                          246 cycles a code block, ratio 0.683 (f09)
=================================================  ==================================

Run f09, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of d313f99, ended in
``SIGNOFF PASS belay_harq: 29 passed`` (not applicable: frozen, antenna, rebuilt, levels,
record), with the power goal met, and every project check passed on its layout, the views
check, the pin places and the clock report among them. The release run (``signoff run
--release``, run r05) passed on commit 519d787 with f09's layout: ``SIGNOFF PASS
belay_harq: 30 passed``, with the lock and the recorded figures compared. The released
commit of 1.3 is 63df81b, the commit on main that adds r05's record.

What 1.3 leaves open: the macro clock pins arrive up to 70.6 ps after the registers' mean
at SS (banks 7 and 9, fed through clock repeaters), within sign-off's bars; the clock trim
stage reaches about 20 ps either way; and no threshold-voltage recovery was made.

Release 1.2
-----------

Release 1.2 is the first metal-only change of the 1.1 layout, and it is the layout to
integrate. It changes the function in the metal and via layers alone, with 26 of the 1,976
spare cells, and every cell, place, base layer, pin and the outline are those of 1.1. Its
design of record is the frozen RTL (rtl/, c7904cc) with the patch eco/rtl.patch applied.

What is new:

* A counter write loads the counter with the increment taken in the write's own core
  cycle, so no increment is lost to a clear. A core reset in the cycle of the write still
  leaves zero (interface specification, APB registers).
* CAPABILITY bits 15:8 read 2, so software can tell 1.2 from earlier releases.
* Every scan chain starts at a function flop. The query found four chains that started at
  spare flops (0, 5, 8 and 15), and each had its first function flop moved to its head.
  The views check, which failed on scan_in[0] and scan_in[15] in 1.1, passes on 1.2's
  views at SS and FF in both modes.
* The change is a sequence of make stages on the rebuilt 1.1 database (metal-only change
  procedure), with its own sign-off configuration (signoff/belay_harq_eco1.toml), design
  file and patches in eco/. make compares the rebuilt base with the digests of the 1.1
  release before any change stage.
* The placed-design check takes the list of used spares, and sign-off faults show its new
  rules and the base comparison failing.
* Review rows MO-1 to MO-6.

No item was left out: the feasibility stage expected every changed register to close
(run record of e01), and the routed change did.

=================================================  ==================================
Setup slack, SS, func and shift                    +29.7 ps, +662.1 ps (e02)
Hold slack, FF, func and shift                     +10.5 ps, +7.8 ps (e02)
Worst path through the change (flow timing, SS)    +21.3 ps, into CRC_FAIL's bit 0 (e02)
Static drop, VDD and VSS                           1.66%, 2.49% (e02)
Power at the workload, SS                          163.1 mW (e02)
Cells added, removed, moved and resized            0 (e02)
Nets rerouted                                      95 (e02)
Spares used and free                               26 and 1,950 (e02)
=================================================  ==================================

The figures of 1.1 that the change does not touch (clock pin slew, SLVT share, buses,
bus latencies, encode rate) were measured again in e02 and are in the README.

Run e02, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of a9cc6c7, ended in
``SIGNOFF PASS belay_harq_eco1: 30 passed`` (not applicable: antenna, rebuilt, levels,
record), and every project check passed on the changed layout. The release run
(``signoff run --release``, run r04) passed on commit 22ad549 with e02's layout:
``SIGNOFF PASS belay_harq_eco1: 31 passed``, with the lock and the recorded figures
compared. The released commit of 1.2 is 6a59566, the commit on main that adds r04's
record.
``make pin-order`` on the change's routed DEF found the same pins and positions as
``doc/pin_order.csv`` (run e01, whose DEF equals e02's).

Release 1.1 is rebuilt from its released commit, a556118, with ``make signoff``, and make
signoff-base runs its configuration on the base of any later commit.

Release 1.1
-----------

Release 1.1 adds spare cells to the base layers, so that a later functional change can be
made in the metal and via layers alone, and it is the layout to integrate. The RTL (frozen
at c7904cc), synthesized netlist, constraints, outline, pins, pin order, macro places, grid
and bus plan are those of 1.0. The spare groups go in before global placement, so 1.1 is a
fresh layout: every cell's place, the chains, the clock tree and the routes are new, and
every figure and view below was earned again.

Run f08, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of c5be0cb, ended in
``SIGNOFF PASS belay_harq: 28 passed`` (not applicable: lock, frozen, antenna, rebuilt,
levels, record), and the project's eight checks passed on the final layout. It recorded
1.1's figures in ``runs/signoff.csv``. Every figure below is f08's. The release run
(``signoff run --release``, run r03) passed on commit 9734535 with f08's layout:
``SIGNOFF PASS belay_harq: 30 passed``, with the lock and the recorded figures compared.
The released commit of 1.1 is the commit on main that adds r03's record. Between 9734535
and it only the README, one sentence of the specification, these notes and the run
records changed, which no check reads.

What is new:

* 76 groups of spare cells, 1,976 cells and 270.4 um2, placed and fixed by a layout stage of
  their own (``make spares``) after the power grid. 75 groups stand on a 29.7 um grid over
  the band and the corridor round the keep-out, and one beside the APB pins has its flops
  on pclk (specification, Spare cells).
* Spare flops on the ungated clk or pclk net and on the scan chains of their domain. The
  chains are 1,111 or 1,112 flops long (86 on pclk), and the scan flush runs through every
  spare flop.
* The placed-design check holds the spares in CI and on the routed layout, and each of its
  ten spare rules has a sign-off fault that breaks it.
* ``make region-slack`` and the slack of each band region in the run record, for planning
  a change, and the procedure for a metal-only change. No change has been made.
* Review rows SP-1 to SP-8 in the review table.

Sign-off's netlist check did not list the tied spare gates as constant outputs (f07 and
f08, structure 7 of 7), so no [[allow]] entry was added for them. Equivalence, the rtl
check and gate-level simulation needed no setting for the spares either.

=================================================  ==================================
Setup slack, SS, func and shift                    +39.8 ps, +662.6 ps (f08)
Hold slack, FF, func and shift                     +9.8 ps, +6.1 ps (f08)
Static drop, VDD and VSS                           1.66%, 2.49% (f08)
Clock pin slew at TT                               35.6 ps (f08)
Power at the workload, SS                          163.1 mW (f08)
Cells, function and spare                          89,766 and 1,976 in the final layout (f08)
SLVT share                                         2.58% (f08)
Planned buses on their layers                      97.1% to 99.9%, 10 of 10 (f08)
Bus latencies                                      as planned, 10 of 10 (f08)
Encode rate, BG1 at Zc = 384                       246 cycles, ratio 0.683 (f08)
Top-level testbench runs                           12 of 12 (f08)
Line and branch coverage                           99.7% and 98.7% (f08)
Mutants caught                                     29 of 30 and 17 of 20 (f08)
=================================================  ==================================

The hand-off views are rebuilt by ``make gds views`` from the 1.1 database (f08).
``make pin-order`` on f08's routed DEF found the same pins and positions as
``doc/pin_order.csv``. ``make views-check`` passed in the functional mode at SS and FF and
in the shift mode at FF, and failed in the shift mode at SS on scan_in[0] and scan_in[15],
by 7.2 and 3.9 ps over its 3 ps tolerance, with the model on the pessimistic side. Those
chains start at spare flops whose D is tied, and the fix, no spare flop at the head of a
chain, needs a new layout. It stays open (run record of f08).

Release 1.0.1
-------------

Release 1.0.1 adds checks and specification text to release 1.0 and changes no RTL,
constraint or layout script. Its layout is 1.0's, rebuilt from a clean checkout, and it is
the layout to integrate.
The release run (``signoff run --release``, run r02) passed on commit 427c08c with the
layout of run f06: ``SIGNOFF PASS belay_harq: 30 passed``. The released commit of 1.0.1 is
the commit on main that adds r02's record, and the README names it. Between 427c08c and it
only the README, these notes and the run records changed, which no check reads.

The interface specification now gives which payload bits each bank and row of the page
store hold, the order of the free list, how often a row is read in a transmission, exactly
what ECC_CORRECTED and ECC_UNCORRECTABLE count, the counters' saturation and the cycle in
which they take an increment, and a few values that were unstated before (the read data of
a refused APB access, the zero bits of the ECC event, the slot in expired and evicted
events, and ECC_INJECT positions 39 to 63). The testbench checks the slot counter through
its wrap, with deadlines 511, 512 and 513 slots away and one slot past, eviction and expiry
across the wrap, the ECC event's page and bank, the exact ECC counts, the counters at
saturation (in a deposit variant outside the sign-off runs), a write that meets an
increment, writes that reach the core while it clears its tables, and three branches that
no run reached before. Every new check passed on the RTL of 1.0 (run b01), so no 1.0
behaviour was found wrong and no functional ECO was made.

Run f06, ``make signoff`` from a clean clone of 705e50a, ended in ``SIGNOFF PASS
belay_harq: 30 passed``, and the project's eight checks passed on the final layout. It
rebuilt the layout with the same final DEF, netlist and SPEF as run f04 of release 1.0,
byte for byte, so every layout figure of 1.0 below holds for 1.0.1.

=================================================  ==================================
Setup and hold slack, static drop, power, cells    as 1.0 (f06, equal to f04)
Top-level testbench runs                           12 of 12 (f06)
Line and branch coverage                           99.7% and 98.7% (f06)
Mutants caught                                     29 of 30 and 17 of 20 (f06)
Counters at saturation, deposit variant            pass in Verilator and the simulator (f06)
=================================================  ==================================

The hand-off views are rebuilt by ``make gds views`` from the 1.0.1 database. ``make pin-order``
on the final layout of f06 found the same pins and positions as ``doc/pin_order.csv``.

Release 1.0
-----------

Release 1.0 is the signed-off ``belay_harq`` block for chip integration: the downlink HARQ
retransmission engine, flat in ASAP7 at 1.125 GHz, with the frozen RTL of commit c7904cc
and the layout flow of commit cba6ab8. The release run (``signoff run --release``, run r01)
passed on commit f224e42 with the layout of run f04. The released commit of 1.0 is e9cc056
on main, which is f224e42 with these notes and the release run's record added; no file that a
check reads differs between the two.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, macro wrappers and behavioural macro models
     - ``rtl/``
   * - Specification, interface specification, bus plan, design review, integration notes
     - ``doc/``
   * - Pin order, generated from the final layout of run f04
     - ``doc/pin_order.csv``
   * - Constraints of the modes func and shift
     - ``constraints/``
   * - Testbenches, reference model and Murphi models
     - ``tb/``, ``model/``
   * - Layout flow, sign-off configuration and the project's checks
     - ``flow/``, ``signoff/``, ``scripts/``
   * - Run table and run records
     - ``runs/``

The hand-off views are built, not committed: ``make gds views`` writes the merged GDS, the
final netlist with and without supply pins, the LEF abstract (M1 to M7 closed, the M8 and
M9 straps and the keep-out drawn), a Liberty model and a SPEF for each of the slow, typical
and fast corners, each written in a session of its own corner, and the SDC of each mode.

Figures
~~~~~~~

All figures are those of run f04, the sign-off run made with the flow of commit cba6ab8,
which ended in ``SIGNOFF PASS belay_harq: 29 passed`` with the project's checks passing on
the final layout.

=================================================  ==================================
Setup slack, both modes, SS, TT and FF             +35.9 ps (func, SS)
Hold slack, both modes, SS, TT and FF              +8.9 ps (shift, FF)
Static drop at SS on the SoC's bump map            VDD 1.67%, VSS 2.50% (limit 3%)
Worst clock pin slew at TT                         34.0 ps (limit 60 ps)
Power at the workload, SS                          163.1 mW
Cells after synthesis                              76,818
Die                                                418.446 x 280.260 um (117,274 um2)
SLVT share                                         4.86% (limit 25%)
Encode rate, full BG1 code block at Zc = 384       246 cycles (ratio 0.683 to 320/E + 40)
Page-store read and ingest write latency           5 and 3 (4 when displaced) cycles
Planned buses on their layers                      97.5% to 99.8%
=================================================  ==================================

Not run or open
~~~~~~~~~~~~~~~

* A complete ``make signoff`` from a clean clone was not run for the release. Run f04
  rebuilt every stage from the floorplan on and reused the synthesis of an earlier build
  whose inputs were the same.
* The timing and power of the SRAM macros rest on typical-only views, so their figures are
  estimates.
* The mutant draw leaves five survivors (0, 7, 90, 102 and 106), within the bars; survivor 7
  is the scan-mode enable of the reset bypass.
* No SoC-level read of the views, no LVS of the netlist with supply pins and no flat timing
  with the SoC were run.
