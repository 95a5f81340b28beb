Run f06, make signoff of 1.0.1 from a clean clone
=================================================

Run f06 is ``make signoff`` in a fresh clone of commit 705e50a with an empty build folder:
synthesis, every layout stage, the views, the sign-off command and the project's checks,
which now include the counters' deposit bench. It took 99 minutes (5942 s), beside CI on
another clone for its first 13 minutes and the release run r02 for its last 25. ::

    figures: synth_cells=76818 die_area_um2=1.1727e+05 cell_area_um2=13641 power_mw=163.06
             setup_slack_ns=0.035929 hold_slack_ns=0.008942 cb_cycles_ratio=0.68333 ...
    PASS  gatesim      24 of 24 items passed, 1128 s
    PASS  mutants      2 of 2 items passed, 1726 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff-scripts: PASS scan-flush, xcheck-netlist, check-slvt, bus-layers,
                     check-floorplan-routed, bus-latency, power-sources-check, bench-deposit

The RTL, constraints and layout scripts are those of 1.0, and the flow repeats exactly
with its pinned thread counts: the synthesized netlist, the final DEF, the final netlist
and the SPEF are byte for byte those of run f04. Every figure equals f04's, and the record
check passed. What changed is the bench: the twelve runs now take about twice the
simulated time (the store run takes the slot counter through its wrap), and gatesim took
1128 s against 783 s in f04, and mutants 1726 s against 966 s.

=========================  ==================  ==================
Figure                     f04                 f06
=========================  ==================  ==================
Setup slack, SS            +35.9 ps            +35.9 ps
Hold slack                 +8.9 ps             +8.9 ps
Static drop, VDD and VSS   1.67%, 2.50%        1.67%, 2.50%
Line and branch coverage   99.3%, 98.4%        99.7%, 98.7%
Mutants caught             28 of 30, 17 of 20  29 of 30, 17 of 20
=========================  ==================  ==================

Nothing failed. The project's checks were run on the rebuilt final layout.
