Runs f15 and r07: sign-off and release of 2.0
=============================================

Run f15
-------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of c8af4f2, beside the folder that
holds the lock, with an empty build folder and the default eight threads. Synthesis started
at 15:28 and the sign-off verdict came at 16:09, beside the end of run b03. ::

    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       19 of 19 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS belay_harq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals item reads ``die_area_um2 93873 (at most 94000)``, ``period_ns 0.8 (at most
0.8)`` and ``power_mw 98.669 (at most 120)``, beside the locked die limit (``93873 (at
most 1.173e+05)``). The faults item includes spare_east_group_dropped, which removes group
12_01 of the east column. The synthesized netlist, final DEF, final netlist and SPEF equal
those of run c01 byte for byte, so c01's record of placement, global route and paths
describes this layout.

The project checks followed, and make ended with status 0 after 58 minutes::

    signoff-scripts: PASS scan-flush, xcheck-netlist, check-slvt, bus-layers,
        check-floorplan-routed, bus-latency, power-sources-check, bench-deposit,
        views-check, pin-places, pin-order-kept, clock-report
    pin order: 530 signal pins in the order, on the edges and layers of doc/pin_order_1.4.csv

The clock report and the routed pin order equal c01's, and ``doc/pin_order.csv`` is the
routed order of this layout.

The first static drop on 2.0's bump map, read by strip with ``scripts/drop_strip.py`` on the
IR check's node voltages, against 1.4 rebuilt (b03):

.. list-table::
   :header-rows: 1

   * - Strip
     - VDD, f15
     - VSS, f15
     - VDD, b03
     - VSS, b03
   * - logic band
     - 4.57 mV, 0.72%
     - 6.89 mV, 1.09%
     - 4.65 mV, 0.74%
     - 6.88 mV, 1.09%
   * - bank field up to the last VDD row (y 212.5 um on 2.0, 262.5 um on 1.4)
     - 2.52 mV
     - 2.92 mV
     - 2.67 mV
     - 1.71 mV
   * - above the last VDD row, over the bank tops (37.5 um deep on 2.0, 17.8 um on 1.4)
     - 0.97 mV, 0.15%
     - 0.88 mV
     - 0.62 mV, 0.10%
     - 1.10 mV

The strip over the bank tops, the review's concern (CO-2), stays under 1 mV on both rails,
0.35 mV more on VDD than on 1.4's die. The worst drop of each rail stays at the supply pins
of the code-block register files on the south edge, as in 1.4.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.4 (f13)
     - 2.0 (f15)
   * - Die, utilization
     - 117,274 um2, 48.0%
     - 93,873 um2, 60.0%
   * - Setup at SS, func and shift
     - +17.2 ps, +559.7 ps
     - +10.4 ps, +562.0 ps
   * - Hold at FF, both modes
     - +3.0 ps
     - +10.0 ps
   * - Power at the workload
     - 99.1 mW
     - 98.7 mW
   * - Static drop, VDD and VSS
     - 0.74%, 1.09%
     - 0.72%, 1.09%
   * - Port skew at SS, clock pin slew
     - 15.2 ps, 34.9 ps
     - 8.3 ps, 35.9 ps
   * - Wire length (sign-off)
     - 928,879 um
     - 928,225 um
   * - Coverage, mutants
     - 99.6%, 98.6%; 29 of 30, 15 of 20
     - 99.6%, 98.6%; 29 of 30, 15 of 20

Setup is 6.8 ps closer to the limit than in 1.4. In the flow's timing the closest setup
paths are the two stream ready inputs and the segmenter's code-block write data, and the
closest hold paths run from a flop to its neighbour's scan input (run record of c01).
1.4's worst hold, ingest_tdata into the ingest port register at +3.0 ps, is not among them.

Run r07
-------

``signoff run signoff/belay_harq.toml --release`` in f15's clone, moved on to 7c5cfa6 (the
documents and f15's recorded figures), with f15's build folder. It took 25 minutes, beside
a CI run for the first 13. ::

    PASS  lock         3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS belay_harq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars found nothing open, the lock equal, and the 18 recorded figures of
``runs/signoff.csv`` again. CI (``.ci/run``) passed on a clean clone of 7c5cfa6 with an
empty HOME in 771 s, 8 steps of 8, the pin order kept from 1.4 among them.
