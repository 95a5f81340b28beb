Run r01, the release run of 1.0
===============================

Run r01 is ``signoff run signoff/belay_harq.toml --release`` on a clean clone of commit
f224e42, with the build folder of run f04 (its final database, GDS and views) linked in.
The clone sat beside the project's own checkout, so the lock check compared the locked
limits. It took 46 minutes. ::

    PASS  lock         2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    figures: synth_cells=76818 die_area_um2=1.1727e+05 power_mw=163.06 setup_slack_ns=0.035929
             hold_slack_ns=0.008942 cb_cycles_ratio=0.68333 ...
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars allow nothing open: the pending list is empty, and the record check found
every main figure equal to f04's in runs/signoff.csv. Between f224e42 and e9cc056, the released
commit of 1.0, only the release notes and run records changed, which no check reads.

Not run: the project's own checks were not repeated in r01, since the layout is f04's and
they passed on it in f04. A complete ``make signoff`` from a clean clone (run f05) was
started after r01 on commit 16d88f2; its result is in the run table.
