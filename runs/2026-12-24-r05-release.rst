Run r05, the release run of 1.3
===============================

Run r05 is ``signoff run signoff/belay_harq.toml --release`` in the clean clone of run f09,
moved on to commit 519d787 (f09's recorded figures in ``runs/signoff.csv``), with f09's build
folder: its final database, GDS and views. The clone sat beside the lock, so the lock check
compared the locked limits and the held bench, and the record check compared the figures
that f09 recorded. It took 25 minutes (1,517 s), beside a CI run for its first 11 minutes. ::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=95.232 period_ns=0.8888 setup_slack_ns=0.029275 hold_slack_ns=0.009445 ...
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open: ``tb/pending`` holds only the held file's own line, under which nothing
fails. The figures equal f09's. The released commit of 1.3 is the commit that adds this
record, 63df81b; after 519d787 it changes only documents and run records.

CI (``.ci/run``) passed on a clean clone of 519d787 with an empty HOME in 689 s, 8 steps:
the test command, the two unit bench self-tests, the counters' deposit bench, the flow to
global placement with its checks, the pin order and clock report self-tests, equivalence,
the early sign-off run and the sign-off function checks (lock, design, bench, coverage,
mutants).
