Run r02, the release run of 1.0.1
=================================

Run r02 is ``signoff run signoff/belay_harq.toml --release`` on a clean clone of commit
427c08c, with the build folder of run f06 (its final database, GDS and views) linked in.
The clone sat beside the project's own checkout, so the lock check compared the locked
limits. It took 37 minutes (2227 s), for its first 25 minutes beside the end of f06. ::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=76818 die_area_um2=1.1727e+05 power_mw=163.06 setup_slack_ns=0.035929
             hold_slack_ns=0.008942 cb_cycles_ratio=0.68333 ...
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars allow nothing open: the pending list is empty, and the record check found
every main figure equal to those in runs/signoff.csv. Between 705e50a (f06) and 427c08c
only documents and run records changed, and between 427c08c and the released commit only
the README, the release notes and the run records and table, which no check reads.

Not run in r02: the project's own checks, which passed on the same layout in f06.
