Run b03: release 1.4 rebuilt from its released commit
=====================================================

Release 2.0 leaves the lock unchanged, so release 1.4 must still build and sign off from
its released commit beside it. Run b03 is ``make signoff PNR_THREADS=6 SYNTH_THREADS=6`` in
a clean clone of 8904932, beside the folder that holds the lock, with an empty build
folder, on a machine that had none of the earlier builds. It ran beside run c01 and the
start of f15. Before it, ``signoff lock`` in the clone gave::

    pass files: 0 of 12 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The sign-off run::

    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       18 of 18 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the 18 figures that 1.4 recorded with its release run and found
them again, and the figures read from the report equal f13's:

.. list-table::
   :header-rows: 1

   * - Figure
     - f13 (cec01c5)
     - b03 (8904932)
   * - Setup at SS, hold at FF (func)
     - +17.2 ps, +3.0 ps
     - +17.2 ps, +3.0 ps
   * - Power at the workload
     - 99.1 mW
     - 99.1 mW
   * - Static drop, VSS
     - 1.09%
     - 1.09% (6.88 mV)
   * - core_clk mean insertion at SS and FF (clock report), port skew at SS
     - 308.0 ps, 189.7 ps, 15.2 ps
     - 308.0 ps, 189.7 ps, 15.2 ps
   * - Clock pin slew
     - 34.9 ps
     - 34.9 ps

b03 ran at six threads where f13 ran at eight, and its synthesized netlist equals the one
that c01 and f15 synthesized at eight threads from the same RTL. f13's built files are not
on this machine, so its DEF and SPEF were compared with b03's only through the recorded
figures. All 11 project checks of 1.4's ``make signoff`` passed on b03 (scan flush,
four-state netlist check, SLVT, bus layers, routed floorplan and spare rules, bus latencies,
sources, counters with deposits, views, pin places and the clock report against 1.3's
means), and make ended with status 0 after 65 minutes.
