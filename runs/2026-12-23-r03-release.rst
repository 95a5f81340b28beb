Run r03, the release run of 1.1
===============================

Run r03 is ``signoff run signoff/belay_harq.toml --release`` in the project's own checkout
at commit 9734535, with the build folder of run f08 (its final database, GDS and views)
given as ``-D build``. The checkout's only uncommitted change was one sentence of the
specification's Spare cells section, which no check reads. It sat beside the lock, so
the lock check compared the locked limits, and the record check compared the figures
that f08 recorded. It took 40 minutes (2388 s), beside CI on another clone for its first
15. ::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       18 of 18 items passed
    figures: bench_engines=1 bench_cb_cycles=246 synth_cells=76818 die_area_um2=1.1727e+05
             cell_area_um2=13769 wire_length_um=9.0476e+05 power_mw=163.07 ...
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars allow nothing open: the pending list is empty. Between c5be0cb (f08) and
9734535 only the recorded figures, documents and run records changed, and between
9734535 and the released commit only the README, the specification sentence above, the
release notes and the run records and table, which no check reads.

Not run in r03: the project's own checks, which passed on the same layout in f08, and the
views check, which fails as f08's record says.
