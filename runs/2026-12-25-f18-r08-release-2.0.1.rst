Runs c02 to c05, f16 to f18 and r08: release 2.0.1
===================================================

Release 2.0.1 mends two faults of the process-table control of release 2.0: a transmit or
release held in the command port could lose its block to an eviction that an admission
started behind it, and a release of a busy block whose expiry already waited was dropped,
so the block's end sent an expired event. The RTL change (2723299) makes the command port
hold one command and keeps admissions and evictions behind a held command, and lets such a
release set rel_pending. The control bench's new cases failed on 2.0's RTL (14 errors) and
pass on 2723299. The layout is new, on 2.0's outline and settings. Every run used eight
threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Run
     - Commit, folder
     - What it decided
   * - c02
     - 2723299's RTL and flow, main's build folder
     - judged at placement and global route, not routed on
   * - f16
     - 2723299, clean clone
     - ``make signoff --record`` stopped at the views: four clock-gate inputs over 60 ps
   * - c03
     - two gates a feed, main's build folder (not committed)
     - the cap sent gates to far feeds, three inputs still over 60 ps
   * - c04
     - 8f335d6, main's build folder
     - every macro gate through a repeater, worst clock-pin slew 38.0 ps at TT
   * - f17
     - 8f335d6, clean clone
     - SIGNOFF FAIL on one slack item, a port path at -3.2 ps that the flow saw as met
   * - c05
     - 95a154b, main's build folder, from the ECO stage
     - port budgets read on the extracted wires; no endpoint below 0 ps in the flow
   * - f18
     - 95a154b, clean clone
     - SIGNOFF PASS, 29 passed, 12 of 12 project checks
   * - r08
     - 54c357e, f18's clone and build folder
     - release run: SIGNOFF PASS, 30 passed, record 18 of 18

c02: placement and global route
-------------------------------

Synthesis gave 77,005 cells (2.0: 77,064; the command port's skid register and its select
are gone). The floorplan, spare groups and pins equal 2.0's. The flow's timing, worst
slack in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placement (estimate)
     - +17.6
     - +25.4
     -
     -
   * - clock tree
     - +12.7
     - +24.7
     - +130.3
     - +9.9
   * - global route, before repair
     - -140.2
     - +12.2
     - +130.7
     - -8.8
   * - global route, repaired
     - +14.8
     - +30.0
     - +136.9
     - +10.0

Global route left 226 gcell edges over the adjusted capacity, every one with free tracks
(c01: 244). Timing and congestion were at least as good as c01's, so the layout went on to
detailed routing in the clean clone f16, whose figures equal c02's up to global route.

f16: the views stop on clock-gate slew
--------------------------------------

f16 routed with 0 violations and closed the ECO at +4.5 ps (flow), then stopped at the
typical view::

    views: typical, 16751 clock pins, worst slew 69.0 ps, 4 over 60 ps
    Error: views.tcl, 43 views: 4 clock pins over 60 ps at the typical corner

The four pins are the read and write clock gates of register files 4 and 5 (ICGx8DC), all
on clknet_7_42__f_clk, a 179 um feed net with 15 loads. The clock tree stage joins each
macro gate to the feed of the nearest ungated leaf, and this feed was nearest to 8 of the
26 gates. Four of them had no repeater (their drivers were under 40 um away), and their
clock pins, 3.8 to 6.2 fF each, made 25 of the net's 67 fF. A BUFx24 in place of the
net's BUFx16f driver lowered the slew by under 1 ps, so the wire and the pin load set it,
not the driver.

c03 tried a cap of two gates a feed (not committed). The cap sent the gates of banks 9 to
11 to feeds 150 to 190 um away, through repeaters that then drove about 90 um each, and
three of those gates' inputs read 63 to 65 ps at TT.

c04 (8f335d6) gives every macro gate a repeater (BUFx8, 0.9 fF) halfway to its feed
driver, as far gates already had. In f16 the paths launched by the macros had at least
180 ps of setup slack and the paths into them at least 99 ps of hold slack, so the
repeater's delay on the macro clocks costs no path. ::

    views: slow, 16751 clock pins, worst slew 54.5 ps, 0 over 60 ps
    views: typical, 16751 clock pins, worst slew 38.0 ps, 0 over 60 ps

The macro clock pins now arrive 22.9 to 49.3 ps after the registers' mean at SS (2.0: 6.9
ps before to 51.1 ps after). Global route left 157 edges over the adjusted capacity, all
with free tracks.

f17: a port path that the flow saw as met
-----------------------------------------

f17 (``make signoff --record`` in a clean clone of 8f335d6) equals c04 and ended in
``SIGNOFF FAIL belay_harq (not signed off): 28 passed; failed: slack``. Its one failed
item is setup in ``func`` at SS::

    Startpoint: event_tready (input port clocked by core_clk)
    Endpoint: u_ctrl.u_events.event_tdata[3]$_DFFE_PP_
                                           -0.0032   slack (VIOLATED)

The next endpoints were ingest_tvalid into u_ingest.tready_q (+2.3 ps) and cmd_valid into
the command register (+4.7 ps). The flow's ECO stage had read +4.2 ps on the first path and
repaired nothing there. The port budgets reference the register whose clock arrival is
nearest the mean, chosen when the constraints are read. The flow's stages read them at
load, on the estimated wires, and took u_pstore.gen_mouth[1].u_mouth.mouth_skid_q[3]
(late arrival 307.5 ps). Read after the extraction, they take a scheduler entry register
at 318.6 ps, close to sign-off's (319.5 ps), and the two port paths read -6.9 and -8.1 ps.
The ECO and final stages now read the constraints again after the extraction (95a154b).
f17's other figures: power 99.1 mW, hold +7.8 ps, mutants and coverage passed.

c05 reran main's build from the ECO stage. The func ECO started from -7.2 ps, repaired and
rerouted 308 nets, and the final stage reads +1.3 ps of setup at SS and +9.8 ps of hold at
FF. ``make path-classes PATH_CLASSES_BELOW=25`` finds no endpoint below 0 ps in either mode;
the closest are cmd_valid into the command register (+0.7 ps, 50 port endpoints below
25 ps), the segmenter's code-block write data (+10.0 ps) and the encoder's rotation
(+14.9 ps). Hold at FF is +9.8 ps at best, on flop-to-scan-input paths.

f18: sign-off
-------------

f18 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 95a154b, started at
01:41 beside the end of f17's project checks; make ended with status 0 at 02:42. Its
synthesized netlist, final DEF, final netlist and SPEF equal c05's byte for byte, so c05's
reports describe this layout. ::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       19 of 19 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS belay_harq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    signoff-scripts: PASS scan-flush, xcheck-netlist, check-slvt, bus-layers,
        check-floorplan-routed, bus-latency, power-sources-check, bench-deposit,
        views-check, pin-places, pin-order-kept, clock-report

Setup at SS is +5.0 ps in ``func`` and +587.1 ps in ``shift``; hold at FF is +9.6 ps and
+9.5 ps. The goals item reads ``die_area_um2 93873 (at most 94000)``, ``period_ns 0.8``
and ``power_mw 99.103 (at most 120)``. Port skew at SS is 14.9 ps against 40.0 ps, and the
clock-pin slew at TT 36.9 ps. The views agree with the block's timing within 0.2 ps on
every arc checked. The mutant check caught 28 of 30 and 15 of 20; survivor 9, in the page
allocator's head_next_ok, is new in this draw, and the control bench's new case
test_append_at_pop catches it (``make pages-selftest``, testbench manual). Coverage is
99.6% of lines and 98.6% of branches; the branch of an admission decided while a command
waits in the port is reached only by the control bench.

The static drop by strip (``scripts/drop_strip.py`` on the IR check's node voltages):

.. list-table::
   :header-rows: 1

   * - Strip
     - VDD, f18
     - VSS, f18
     - VDD, f15
     - VSS, f15
   * - logic band (y up to 81.25 um)
     - 4.58 mV, 0.73%
     - 6.88 mV, 1.09%
     - 4.57 mV, 0.72%
     - 6.89 mV, 1.09%
   * - bank field up to the last VDD row (y 212.5 um)
     - 2.96 mV
     - 6.37 mV
     - 2.52 mV
     - 2.92 mV
   * - above the last VDD row, over the bank tops
     - 1.01 mV, 0.16%
     - 0.86 mV, 0.14%
     - 0.97 mV, 0.15%
     - 0.88 mV, 0.14%

The VSS drop in the bank field is now worst at a clock buffer in the corridor just south of
the keep-out (172.0, 106.9 um), where the keep-out blocks the grid on every layer. It was
not investigated further; the rail's worst stays at the register files.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 2.0 (f15)
     - 2.0.1 (f18)
   * - Setup at SS, func (sign-off)
     - +10.4 ps
     - +5.0 ps
   * - Hold at FF (sign-off)
     - +10.0 ps
     - +9.5 ps (shift; +9.6 ps in func)
   * - Power at the workload, SS
     - 98.7 mW
     - 99.1 mW
   * - Static drop, VDD and VSS
     - 0.72%, 1.09%
     - 0.73%, 1.09%
   * - Worst clock-pin slew at TT (views)
     - 43.1 ps
     - 38.0 ps
   * - core_clk mean insertion, SS and FF
     - 306.3 ps, 187.6 ps
     - 295.3 ps, 182.4 ps
   * - Cells after synthesis
     - 77,064
     - 76,985 (sign-off's count; 77,005 in the flow's synthesis log)
   * - Router violations
     - 0
     - 0

Run r08 and CI
--------------

``signoff run signoff/belay_harq.toml --release -D build=build --out build/signoff_release``
in f18's clone, moved on to 54c357e (the documents, the records and f18's recorded
figures), with f18's build folder. It took 26 minutes, beside a CI run for the first 13. ::

    PASS  lock         3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars found nothing open, the lock equal, and the 18 recorded figures of
``runs/signoff.csv`` again. CI (``.ci/run``) passed on a clean clone of 54c357e with an
empty HOME in 802 s, 8 steps of 8, pages-selftest among the self-tests.
