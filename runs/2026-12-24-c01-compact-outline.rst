Run c01: release 2.0's outline judged at placement and global route
===================================================================

Run c01 is the first layout on release 2.0's compact outline: 1.4's RTL, constraints and
flow with the floorplan settings of commit c8af4f2 (core 371.142 x 245.700 um, 60%
utilization), the pins of the repacked table and eight threads for synthesis and layout.
It ran from synthesis to the views in one build folder and was read at placement and
global route before the detailed route went on. Its build equals that of the clean clone
f15 at every stage read (the same figures at global route, routing and ECO).

Baseline
--------

Release 1.4's figures, from its sign-off run f13 (cec01c5), against which 2.0 is judged:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (f13)
   * - Die, utilization at the floorplan
     - 418.446 x 280.260 um (117,274 um2), 48.0%
   * - Setup at SS, hold at FF (sign-off, func)
     - +17.2 ps, +3.0 ps
   * - Power at the workload, SS
     - 99.1 mW
   * - Static drop, VDD and VSS
     - 0.74%, 1.09% (50 VDD and 39 VSS sites)
   * - SLVT share
     - 7.11%
   * - core_clk mean insertion, SS and FF; port skew at SS
     - 308.0 ps, 189.7 ps; 15.2 ps
   * - Spare groups
     - 76
   * - Buses on their planned layers
     - 97.1% to 99.9%

Floorplan and placement
-----------------------

::

    floorplan: cells 11154.8 um2, macros 43101.6 um2, taps 415.5 um2, core 371.142 x 245.700 um, utilization 60.0%
    floorplan: keep-out gaps 23.15 um west, 8.03 um east
    floorplan: narrow region closed 186.96 107.01 194.99 143.01
    spares: 53 groups (12 moved off their grid point), 1378 cells, 188.5 um2

The east gap beside the keep-out is closed to cells, as every region under 14 um is, and
the west corridor of 23.15 um stays open. The spare groups of grid column 12, whose points
lie 0.108 um east of the core, stand 1.89 um inside it (design review CO-5). The placement
picture shows the band filled from end to end, where 1.4's left both ends empty, and the
corridor round the keep-out holding the read stations, as in 1.4.

Timing in the flow, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placement (estimate)
     - +23.1
     - +27.5
     -
     -
   * - clock tree
     - +2.3
     - +21.9
     - +113.7
     - +9.9
   * - global route, before repair
     - -72.3
     - +13.2
     - +135.3
     - -3.6
   * - global route, repaired
     - +7.9
     - +26.3
     - +137.0
     - +10.0
   * - detailed route
     - +0.5
     - +25.2
     - +133.2
     - +9.4
   * - ECO, func
     - +0.3
     - +26.9
     - +133.2
     - +10.5
   * - ECO, shift
     - +555.5
     - +26.9
     - +686.5
     - +9.3

The flow's stages up to global route time the functional mode only; the shift mode was
read after routing, in the ECO stage and by ``make path-classes``.

Global route ended with 244 gcell edges over the adjusted capacity by 250 tracks, every
one with free tracks, 0.7% of the die above 100% of what the detailed router can fill, and
the tightest area at (233.7, 46.7) um at 110%. By region of the floorplan
(``scripts/congestion_regions.py``, band top at 81.26 um, centre from x 127.81 to 194.99
um):

.. list-table::
   :header-rows: 1

   * - Region
     - Edges over adjusted capacity
     - Tracks over
     - Worst edge
   * - band west
     - 0
     - 0
     - 0
   * - band centre
     - 8
     - 8
     - 1
   * - band east (encoder)
     - 177
     - 204
     - 3
   * - corridor round the keep-out
     - 30
     - 38
     - 4
   * - bank field
     - 0
     - 0
     - 0

The congestion sits where the review expected it, over the encoder's shift networks in
the east band, and at the keep-out's corners in the corridor. Since no edge lacked free
tracks and setup was met at global route, the detailed route went ahead. It ended with 0
violations (``Number of violations = 0``), and the ECO stage found nothing to repair in
``func``.

Paths by class
--------------

``make path-classes PATH_CLASSES_BELOW=25`` on the final database with its SPEF found no
failing endpoint in either mode. Below 25 ps of setup at SS in ``func`` there are 39
endpoints: the event port's ready into event_tvalid (+7.8 ps, west, port), the
segmenter's code-block write data (+12.6 ps, centre, logic), the output stream's ready into
out_tdata (+14.3 ps, east, port), the encoder's rotation (+17.4 ps, east, logic) and the
scheduler's minimum (+24.1 ps, west, logic). Both ready inputs go into next-state logic
directly, as in 1.4 (specification, Release 1.4). Hold at FF is
+10.5 ps at best in ``func`` and +9.0 ps in ``shift`` (scan_in[15] into the APB chain), all
on flop-to-scan-input paths.

The bus stages at SS (``make stage-slack``): port register to ingest head +79.2 ps, ingest
head to mouth +41.7 ps, read address +170.2 ps, mouth to bank +44.7 ps, bank to capture
+398.8 ps, capture to decode +29.5 ps, decode to segmenter +142.5 ps.

Project checks
--------------

The project checks on c01's routed layout all passed but the routed floorplan check:

::

    FAIL chain 9 branches or breaks after 701 flops
    FAIL chain 9 has 701 flops in the layout and 1106 in its list

The scan flush passed through all 96 bits of chain 9 on the same netlist, so the chain was
whole. The repair had put a CKINVDCx20 on the net from
u_pstore.gen_mouth[5].u_mouth.mouth_skid_valid_q's QN, which also feeds the next flop's
scan input, and the chain trace followed only BUF, HB and INV cells. The trace now takes
clock inverters as repeaters too, and finds the 16 chains whole; the fix went into
c8af4f2 with the outline, and f15 runs it.

::

    bus_layers: 10 of 10 buses at 80% or more on their planned layers PASS
    PASS  latency read gather: plan 5, measured 5 on 242 rows
    check_slvt: 92849 standard cells, 61976 RVT, 23023 LVT, 7850 SLVT
    views: slow, 16804 clock pins, worst slew 53.2 ps, 0 over 60 ps
    views: typical, 16804 clock pins, worst slew 43.1 ps, 0 over 60 ps

The clock trim stage kept the tree as built, with core_clk's mean at 306.3 ps at SS
(187.6 ps at FF in the clock report), because 2.0 holds no earlier mean.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.4 (f13)
     - c01
   * - Die, utilization
     - 117,274 um2, 48.0%
     - 93,873 um2, 60.0%
   * - Setup at SS, hold at FF (flow's timing after the ECO)
     - +8.7 ps, +9.3 ps (1.4 rebuilt, b03)
     - +0.3 ps, +9.3 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells, SLVT share
     - 93,388, 7.11%
     - 92,849, 8.45%
   * - Spare groups
     - 76
     - 53
   * - core_clk mean insertion, SS and FF
     - 308.0 ps, 189.7 ps
     - 306.3 ps, 187.6 ps

Not run on c01: the sign-off command, whose figures (slack with extracted parasitics at
every corner, power, static drop) come from f15 on the same layout.
