Runs f13 and r06: sign-off and release of 1.4
=============================================

The held sign-off bench of release 1.4 asserts rst_n 0.45 ns after the pclk edge in
reset_core, where 1.2's bench waited 0.5 ns and put the reset on a clk rising edge at
0.8 ns (run record of f11 to a04, design review SG-6). With the held files taken in, the
four pending rows of that race were dropped, so ``tb/pending`` is the held list's own two
lines, and the stand-ins that served only the race (``bench-reset-offset`` and
``bench-offset-signoff``) were removed. The design, constraints and flow are those of f12.

Run f13
-------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8`` in a clean clone of
cec01c5, beside the folder that holds the lock, with an empty build folder. It took 61
minutes, beside a CI run for 11 of them and a rebuild of 1.3 (below) for the last 35. ::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       18 of 18 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS belay_harq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff-scripts: PASS scan-flush, xcheck-netlist, check-slvt, bus-layers,
        check-floorplan-routed, bus-latency, power-sources-check, bench-deposit,
        views-check, pin-places, clock-report

Every check passed, the period and power goals among them, and so did all 11 project
checks. The reset_core run passes on the RTL and on both netlists at 0.8 ns. Coverage is
99.6% of lines and 98.6% of branches, and the mutant check caught 29 of 30 mutants and 15
of 20 control mutants. The survivors are 0, 90, 100, 102, 105 and 107, as in the
measurement beside sign-off in f12, with none new.

The synthesized netlist, final DEF, final netlist and SPEF equal f12's byte for byte, and
the 16 figures written to ``runs/signoff.csv`` equal those that f12 recorded. The GDS
differs from f12's in 1,794 bytes, the first in the library header's date. It was not
compared further. Every layout figure of f12 is therefore also f13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - f12 (71582fc)
     - f13 (cec01c5)
   * - Verdict
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim
     - SIGNOFF PASS, 29 passed
   * - Bench runs, gate-level runs
     - 15 of 16, 22 of 24
     - 16 of 16, 24 of 24
   * - Coverage, mutants
     - open (99.6%, 98.6%, 29 of 30, 15 of 20 beside sign-off)
     - 99.6%, 98.6%, 29 of 30, 15 of 20
   * - Setup at SS, hold at FF (func)
     - +17.2 ps, +3.0 ps
     - +17.2 ps, +3.0 ps
   * - Power at the workload
     - 99.1 mW
     - 99.1 mW
   * - Project checks
     - 12 of 12 (with the reset_core stand-in)
     - 11 of 11

Release run r06
---------------

Run r06 is ``signoff run signoff/belay_harq.toml --release`` in the clean clone of f13,
moved on to commit 01d4db8 (documents and this record after cec01c5), with f13's build
folder: its final database, GDS and views. The clone sat beside the lock, so the lock
check compared the locked limits and the held bench, and the record check compared the
figures that f13 recorded. It took 29 minutes (1,765 s), beside the rebuild of 1.3 below. ::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=99.107 period_ns=0.8 setup_slack_ns=0.017247 hold_slack_ns=0.003034 ...
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open. The figures equal f13's. The released commit of 1.4 is 8904932, the
commit that adds this section; after cec01c5 it changes only unit benches, their self-tests and make
rules, CI, documents and run records, none of which sign-off reads.

CI and the checks around it
---------------------------

``.ci/run`` passed on a clean clone of 97a8ec7 with an empty HOME in 642 s, 8 steps. Its
sign-off function run now has to print PASS for lock, design, bench, coverage and mutants
with nothing open, so CI checks the coverage and mutant bars again. Given the function log
of the 1.4 CI run before the fix (bench, coverage and mutants open), the same test printed
that bench, coverage and mutants did not pass and failed.

``make reset-gate-selftest`` runs the held bench's reset_core run on a copy of the top level
whose ingest_tready has lost its reset gate, and fails as it should (``ERROR at 351000 ps,
cycle 438: a handshake output is high at an edge with rst_n low``).

Release 1.3 beside the held files of 1.4
----------------------------------------

Release 1.3's commit 63df81b holds the bench with the 0.5 ns delay. ``signoff run
signoff/belay_harq.toml --only lock`` in a clean clone of it, beside the held files of 1.4,
reports::

    FAIL  lock         2 of 3 items passed
            fail files: 1 of 12 locked files are missing or changed: tb/belay_harq_tb.sv

Run f14 is ``make signoff`` in that clone with an empty build folder (6 threads, beside
r06). It rebuilt 1.3's layout at 888.8 ps and ended in ``SIGNOFF FAIL belay_harq (not
signed off): 29 passed; failed: lock``. Every other check passed, the bench's reset_core
run among them, since at 0.8888 ns 0.5 ns after a pclk edge never meets a clk edge, and the
record check (18 of 18) found f09's recorded figures again. All 11 project checks passed,
and make then stopped with an error on the sign-off verdict.

Not checked here: the GDS beyond the first differing byte.
