Run f12: make signoff of release 1.4 from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8`` in a clean clone of
71582fc, beside the folder that holds the lock, with an empty build folder. It built the
layout from synthesis to GDS and views, ran sign-off with ``signoff/belay_harq.toml`` and
then every project check of ``SIGNOFF_CHECKS`` on the final layout. Its final DEF and SPEF
equal trial a04's byte for byte, so a04's path class, stage slack and clock reports
describe f12's layout too.

Sign-off
--------

::

    OPEN  coverage     1 of 2 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=reset_core: BENCH FAIL, after: ERROR at 8139000 ps, cycle 10173:
            a handshake output is high at an edge with rst_n low [open: ...]
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       18 of 18 items passed
    SIGNOFF OPEN belay_harq (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, record

Every open item is the held bench's reset_core run at 0.8 ns (run record of f11 to a04;
design review SG-6), on the RTL and both netlists, and coverage and the mutant baseline,
which need every run to pass. Every other check passed: lock, size, structure, placement,
design, grid, crossings, equivalence, macros, parasitics, electrical, slack, corners, LVS,
RTL, power, IR, routing, clocks, constraints, exceptions, SDC, DRC, the goals (period at
most 0.800 ns, power at most 120 mW) and the 18 faults. The verdict is not a pass, so the
release run, which allows nothing open, was not run, and 1.4 is not signed off.

The worst setup path at SS is cmd_valid into the command register (+17.2 ps), and the
worst hold path at FF is ingest_tdata[22] into its port register (+3.0 ps). The ingest
port registers are clocked up to 5.4 ps after the mean at FF (195.1 against 189.7 ps), and
the input budgets count from the mean with a minimum of 0, so hold at the ingest inputs is
what the routed repair's hold margin (5 ps in the flow's own timing) left.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (f09)
     - 1.4 (f12)
   * - Core clock period
     - 888.8 ps
     - 800 ps
   * - Setup, SS, func and shift
     - +29.3 ps, +655.9 ps
     - +17.2 ps, +559.7 ps
   * - Hold, FF, func and shift
     - +9.4 ps, +9.4 ps
     - +3.0 ps, +3.0 ps
   * - Power at the workload, SS
     - 95.2 mW
     - 99.1 mW (60 mW fixed macro figures in both)
   * - Leakage
     - 3.19 mW
     - 3.41 mW
   * - SLVT share
     - 3.32%
     - 7.11%
   * - Cells after synthesis, in the final layout
     - 76,895; 95,608
     - 77,064; 93,388
   * - Cell area (sign-off)
     - 14,147 um2
     - 13,942 um2
   * - core_clk mean insertion, SS and FF
     - 308.9 ps, 191.8 ps
     - 308.0 ps, 189.7 ps
   * - apb_clk mean insertion, SS and FF
     - 66.1 ps, 38.6 ps
     - 69.6 ps, 40.6 ps
   * - Port skew at SS
     - 32.5 ps (limit 44.4)
     - 15.2 ps (limit 40.0)
   * - Clock pin slew at TT
     - 34.7 ps
     - 34.9 ps
   * - Static drop, VDD and VSS
     - 0.70%, 1.04%
     - 0.74%, 1.09%
   * - Buses on their layers
     - 96.5% to 99.9%
     - 97.1% to 99.9%
   * - Bench cycles a code block
     - 246
     - 246
   * - Coverage, mutants
     - 99.7% / 98.7%; 29 of 30, 16 of 20
     - not measured by sign-off; 99.6% / 98.6%, 29 of 30, 15 of 20 with the bench's copy

The power rises by 3.9 mW at an 11% faster clock, because 60 mW of the figure are the fixed
macro figures of the power settings; the macros' own Liberty power and the cells scale with
the clock (``make power-breakdown`` on f12: 17.1 mW macros, 10.2 mW registers, 5.7 mW clock
tree, 6.1 mW other cells; 1.3: 15.7, 9.2, 5.1 and 5.3 mW).

Project checks
--------------

::

    signoff-scripts: PASS scan-flush          (16 chains, 96 bits each)
    signoff-scripts: PASS xcheck-netlist
    signoff-scripts: PASS check-slvt          (SLVT share 7.11%)
    signoff-scripts: PASS bus-layers          (10 of 10, 97.1% to 99.9%)
    signoff-scripts: PASS check-floorplan-routed
    signoff-scripts: PASS bus-latency         (read gather 5, write broadcast 3, or 4 when displaced)
    signoff-scripts: PASS power-sources-check
    signoff-scripts: PASS bench-deposit
    signoff-scripts: PASS bench-reset-offset  (reset_core at 0.8 ns, rst_n 0.45 ns after the pclk edge)
    signoff-scripts: PASS views-check         (28 and 8 arcs at SS and FF, none over 3.0 ps)
    signoff-scripts: PASS pin-places          (530 signal pins and the die equal doc/pin_places.csv)
    signoff-scripts: PASS clock-report
    clock report: core_clk SS mean insertion 308.0 ps against 308.9 ps (-0.9, within 10): holds
    clock report: core_clk FF mean insertion 189.7 ps against 191.8 ps (-2.1, within 10): holds
    clock report: apb_clk SS mean insertion 69.6 ps against 66.1 ps (+3.5, within 10): holds
    clock report: apb_clk FF mean insertion 40.6 ps against 38.6 ps (+2.0, within 10): holds

The run took 3,551 s, and make exited 0 (an open verdict exits 0) with every project check passed. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote. The views check reads two shift-mode arcs as not modelled
at each corner. The hand-off views (GDS, netlists, LEF, Liberty and SPEF for
each corner, the mode SDCs) are those of this run's build folder.
