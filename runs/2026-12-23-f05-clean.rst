Run f05, make signoff from a clean clone
========================================

Run f05 is ``make signoff`` in a fresh clone of commit 16d88f2 with an empty build folder:
synthesis, every layout stage, the views, the sign-off command and the project's checks.
It took 80 minutes (4813 s) beside other runs on the same machine. ::

    figures: synth_cells=76818 die_area_um2=1.1727e+05 cell_area_um2=13641 power_mw=163.06
             setup_slack_ns=0.035929 hold_slack_ns=0.008942 ...
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff-scripts: PASS scan-flush, xcheck-netlist, check-slvt, bus-layers,
                     check-floorplan-routed, bus-latency, power-sources-check

The record check passed, so every main figure equals f04's within 2%; the figures above are
the same to the last digit, and the flow repeats exactly with its pinned thread counts.

After f05, the reset_core run of the bench gained a check of the scan-mode reset bypass.
Sign-off's design, bench, gatesim and mutants checks passed on it, and mutant survivor 7
is killed; the other checks were not repeated for that bench change.
