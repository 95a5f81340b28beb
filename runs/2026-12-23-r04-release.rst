Run r04, the release run of 1.2
===============================

Run r04 is ``signoff run signoff/belay_harq_eco1.toml --release`` in the clean clone of run
e02, moved on to commit 22ad549 (e02's recorded figures), with e02's build folder: the
rebuilt 1.1 base, the change's final database, GDS and views. The clone sat beside the
lock, so the lock check compared the locked limits, and the record check compared the
figures that e02 recorded. It took 47 minutes, beside the last project checks of e02 for
its first half hour. ::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       21 of 21 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS belay_harq_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release bars allow nothing open: the pending list is empty. Between a9cc6c7 (e02) and
22ad549 only the testbench manual's two paragraphs in eco/tb.patch, the recorded figures
and the run records changed, and after 22ad549 only documents and run records, which no
check reads.
