Run f09: make signoff of release 1.3 from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8`` in a clean clone of
d313f99, beside the folder that holds the lock, with an empty build folder. It built the
layout from synthesis to GDS and views, ran sign-off with ``signoff/belay_harq.toml`` and
then every project check of ``SIGNOFF_CHECKS`` on the final layout, and ended with exit 0
after 3,455 s. Its final DEF and SPEF equal those of trial t03 byte for byte, so the flow
repeats exactly. Commits after d313f99 change documents, run records, the picture target
and the label line of ``doc/pin_places.csv``, which the floorplan does not read.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       18 of 18 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_engines=1 bench_cb_cycles=246 synth_cells=76895 die_area_um2=1.1727e+05
             core_area_um2=1.1427e+05 cell_area_um2=14147 wire_length_um=9.3142e+05 power_mw=95.232
             period_ns=0.8888 setup_slack_ns=0.029275 hold_slack_ns=0.009445 ...
    SIGNOFF PASS belay_harq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals include the power target of 1.3 (at most 120 mW). Mutants: 29 of 30 and 16 of
20, with survivors 0, 90, 101, 104 and 106. 101 is 1.2's survivor 102 under a new number,
and 104 holds an event FIFO entry's load at 1 inside its gated clock, which changes no
value in the functional mode (testbench manual, Mutants and coverage). Coverage 99.7% of
lines and 98.7% of branches.

Project checks
--------------

::

    signoff-scripts: PASS scan-flush          (16 chains, 96 bits each)
    signoff-scripts: PASS xcheck-netlist
    signoff-scripts: PASS check-slvt          (SLVT share 3.32%)
    signoff-scripts: PASS bus-layers          (10 of 10, 96.5% to 99.9%)
    signoff-scripts: PASS check-floorplan-routed
    signoff-scripts: PASS bus-latency         (read gather 5, write broadcast 3, or 4 when displaced)
    signoff-scripts: PASS power-sources-check
    signoff-scripts: PASS bench-deposit
    signoff-scripts: PASS views-check
    signoff-scripts: PASS pin-places          (530 signal pins and the die equal doc/pin_places.csv)
    signoff-scripts: PASS clock-report
    clock report: core_clk SS mean insertion 308.9 ps against 309.8 ps (-0.9, within 10): holds
    clock report: core_clk FF mean insertion 191.8 ps against 190.5 ps (+1.3, within 10): holds
    clock report: apb_clk SS mean insertion 66.1 ps against 65.1 ps (+1.0, within 10): holds
    clock report: apb_clk FF mean insertion 38.6 ps against 38.3 ps (+0.3, within 10): holds

The views check, which failed in 1.1 and passed on 1.2's views by its change, passes here
from the stitching alone. The floorplan's utilization is 47.6% (1.2: 48.0%), within a
point of the plan, from the same outline.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (e02)
     - 1.3 (f09)
   * - Power at the workload, SS
     - 163.1 mW
     - 95.2 mW
   * - of which macros (Liberty), registers, clock tree, other cells
     - not split in e02 (b02, the folded sources on the 1.1 flow: 81.8, 11.3, 5.4, 5.2 mW)
     - 15.7, 9.2, 5.1, 5.3 mW
   * - fixed macro figures of the power settings
     - 60 mW
     - 60 mW
   * - internal, switching, leakage
     - not split in e02 (b02: 93.1, 7.4, 3.1 mW)
     - 25.2, 6.9, 3.2 mW
   * - Setup, SS, func and shift
     - +29.7 ps, +662.1 ps
     - +29.3 ps, +655.9 ps
   * - Hold, FF, func and shift
     - +10.5 ps, +7.8 ps
     - +9.4 ps, +9.4 ps
   * - Static drop, VDD and VSS
     - 1.66%, 2.49%
     - 0.70%, 1.04%
   * - SLVT share
     - 2.58%
     - 3.32%
   * - Cells after synthesis
     - 76,818 (frozen RTL)
     - 76,895
   * - Cell area (sign-off)
     - 13,769 um2
     - 14,147 um2
   * - core_clk mean insertion, SS and FF
     - 309.8 ps, 190.5 ps (f08)
     - 308.9 ps, 191.8 ps
   * - apb_clk mean insertion, SS and FF
     - 65.1 ps, 38.3 ps (f08)
     - 66.1 ps, 38.6 ps
   * - Clock pin slew at TT (worst)
     - 35.6 ps
     - 34.7 ps
   * - Bench cycles a code block, ratio
     - 246, 0.683
     - 246, 0.683
   * - Bus latencies (read gather, ingest write)
     - 5; 3, or 4 when displaced
     - 5; 3, or 4 when displaced

The 1.2 breakdown is that of run b02, the same sources laid out again with the 1.1 flow
(163.7 mW); e02's own per-instance file is not in this repository. Power and IR figures rest
on the macros' typical-only views and the fixed macro figures, so they are estimates.

Not checked here
----------------

The release bars (``signoff run --release``) are run r05. The macro pins' arrivals are
reported, not bound. The layout picture (``make picture-final``, ``doc/images/layout.png``)
is drawn from f09's final DEF.
