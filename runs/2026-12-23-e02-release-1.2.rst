Run e02: make signoff of release 1.2 from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of a9cc6c7, beside the folder that
holds the lock, with an empty build folder. It rebuilt the 1.1 layout from the frozen
sources, compared it with the recorded digests, ran the change stages, wrote the GDS and
views, ran sign-off with ``signoff/belay_harq_eco1.toml`` and then the project's checks on
the changed layout. The only later change of the testbench patch (349464c) touches two
paragraphs of the testbench manual, which no check reads.

Base
----

::

    synth/synth.v: OK
    final/belay_harq.def: OK
    final/belay_harq.v: OK
    final/belay_harq.spef: OK
    eco1: the rebuilt base equals release 1.1

This is the third rebuild of 1.1 with these digests (the released commit in a clean clone,
the working build, and this run).

Change
------

The derivation again found the ten registers, the feasibility tables equal e01's, and the
connect stage used the same 26 spares, moved the same four chain heads and touched the same
71 nets. The changed layout's DEF equals e01's byte for byte, and the flow's timing of the
change is e01's: worst path through the change +21.3 ps at SS (func, into CRC_FAIL's bit
0), +69.6 ps of hold at SS and +31.9 ps at FF.

Spares used
-----------

From build/eco1/final/used_spares.tsv of e02 (equal to e01's). Places are the cells' lower-left
corners in um::

    spare_04_00_nand2_3  NAND2x1  134.730 17.280  counter 0: low when a write clears it out of reset
                         A=net11239 B=_036147_ Y=eco1_count0_load_n
    spare_04_00_inv_3    INVx1    135.378 17.280  counter 0 bit 0: old next state, inverted
                         A=_049288_ Y=eco1_count0_0_next_n
    spare_04_00_oai22_1  OAI22x1  134.190 17.280  counter 0 bit 0: old next state or the new term
                         A1=eco1_count0_load_n A2=_006841_ B1=eco1_count0_0_next_n B2=eco1_count0_0_next_n Y=eco1_count0_0_next
    spare_04_00_inv_2    INVx1    135.378 17.010  counter 0 bit 1: old next state, inverted
                         A=_049289_ Y=eco1_count0_1_next_n
    spare_04_00_oai22_0  OAI22x1  134.190 17.010  counter 0 bit 1: old next state or the new term
                         A1=eco1_count0_load_n A2=_006842_ B1=eco1_count0_1_next_n B2=eco1_count0_1_next_n Y=eco1_count0_1_next
    spare_04_00_inv_0    INVx1    134.784 16.470  counter 0 bit 2: old next state, inverted
                         A=_049290_ Y=eco1_count0_2_next_n
    spare_apb_oai22_1    OAI22x1  142.290  2.970  counter 0 bit 2: old next state or the new term
                         A1=eco1_count0_load_n A2=_006843_ B1=eco1_count0_2_next_n B2=eco1_count0_2_next_n Y=eco1_count0_2_next
    spare_04_00_inv_1    INVx1    134.784 16.740  counter 0 bit 3: old next state, inverted
                         A=_049291_ Y=eco1_count0_3_next_n
    spare_apb_oai22_0    OAI22x1  142.290  2.700  counter 0 bit 3: old next state or the new term
                         A1=eco1_count0_load_n A2=_006844_ B1=eco1_count0_3_next_n B2=eco1_count0_3_next_n Y=eco1_count0_3_next
    spare_04_00_nand2_2  NAND2x1  134.730 17.010  counter 1: low when a write clears it out of reset
                         A=net11239 B=_048980_ Y=eco1_count1_load_n
    spare_04_01_inv_2    INVx1    135.378 46.710  counter 1 bit 0: old next state, inverted
                         A=_065978_ Y=eco1_count1_0_next_n
    spare_04_01_oai22_0  OAI22x1  134.190 46.710  counter 1 bit 0: old next state or the new term
                         A1=eco1_count1_load_n A2=_006837_ B1=eco1_count1_0_next_n B2=eco1_count1_0_next_n Y=eco1_count1_0_next
    spare_04_00_nand2_1  NAND2x1  134.136 16.740  counter 2: low when a write clears it out of reset
                         A=net11239 B=_061206_ Y=eco1_count2_load_n
    spare_04_01_inv_0    INVx1    134.784 46.170  counter 2 bit 0: old next state, inverted
                         A=_065959_ Y=eco1_count2_0_next_n
    spare_04_01_oai22_1  OAI22x1  134.190 46.980  counter 2 bit 0: old next state or the new term
                         A1=eco1_count2_load_n A2=_006838_ B1=eco1_count2_0_next_n B2=eco1_count2_0_next_n Y=eco1_count2_0_next
    spare_04_00_nand2_0  NAND2x1  134.136 16.470  counter 3: low when a write clears it out of reset
                         A=net11239 B=net5841 Y=eco1_count3_load_n
    spare_05_00_inv_1    INVx1    164.484 16.740  counter 3 bit 0: old next state, inverted
                         A=_065936_ Y=eco1_count3_0_next_n
    spare_05_00_oai22_1  OAI22x1  163.890 17.280  counter 3 bit 0: old next state or the new term
                         A1=eco1_count3_load_n A2=_006839_ B1=eco1_count3_0_next_n B2=eco1_count3_0_next_n Y=eco1_count3_0_next
    spare_apb_nand2_3    NAND2x1  142.830  2.970  counter 4: low when a write clears it out of reset
                         A=net11239 B=_036141_ Y=eco1_count4_load_n
    spare_05_00_inv_0    INVx1    164.646 16.470  counter 4 bit 0: old next state, inverted
                         A=_049236_ Y=eco1_count4_0_next_n
    spare_05_00_oai22_0  OAI22x1  163.782 17.010  counter 4 bit 0: old next state or the new term
                         A1=eco1_count4_load_n A2=_006840_ B1=eco1_count4_0_next_n B2=eco1_count4_0_next_n Y=eco1_count4_0_next
    spare_03_00_inv_2    INVx1    105.678 17.010  read data bit 9: old next state, inverted
                         A=_061193_ Y=eco1_rdata_9_next_n
    spare_03_00_oai22_0  OAI22x1  104.490 17.010  read data bit 9: old next state or the new term
                         A1=net5494 A2=_022297_ B1=eco1_rdata_9_next_n B2=eco1_rdata_9_next_n Y=eco1_rdata_9_next
    spare_04_00_nor2_0   NOR2x1   134.460 16.470  read data: an accepted read of CAPABILITY
                         A=net5494 B=_022297_ Y=eco1_capability_read
    spare_apb_inv_3      INVx1    143.478  2.970  read data bit 8: old next state, inverted
                         A=_036119_ Y=eco1_rdata_8_next_n
    spare_04_00_nor2_2   NOR2x1   135.054 17.010  read data bit 8: old next state but for an accepted read of CAPABILITY
                         A=eco1_rdata_8_next_n B=eco1_capability_read Y=eco1_rdata_8_next

The change's worst hold path in the flow's timing is +31.9 ps at FF (func), from
corr_increment_q[1] through an OAI22 to ECC_CORRECTED's bit 1; sign-off's worst hold figures are
the block's own (table below).

Sign-off
--------

::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       21 of 21 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS belay_harq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The [frozen] table needed no except entry: ports, pins, pin order, outline, placement,
clock tree and base layers showed no change, with 0 cells added, removed, moved or resized
and 95 nets rerouted. The 21 faults are 1.1's eighteen and the change's three
(base_altered, used_spare_unlisted, listed_spare_unconnected). Coverage is 99.7% of lines
and 98.7% of branches, and the mutants 29 of 30 and 17 of 20, with the survivors of 1.1
(0, 90, 102 and 106).

Project checks on the changed layout, in the order that make signoff runs them::

    SCAN FLUSH PASS: 16 chains
    XCHECK PASS
    check_slvt: SLVT share 2.58% (limit 25%) PASS
    bus_layers: 10 of 10 buses at 80% or more on their planned layers PASS
    26 spares used by the change
    floorplan check passed
    PASS  latency read gather: plan 5, measured 5 on 242 rows   (and the nine other buses)

    PASS  bench-deposit verilator +test=counters
    PASS  bench-deposit simulator +test=counters
    power_sources: 1400 feed points checked against build/eco1/final/belay_harq.def
    PASS  unit apb on the patched RTL
    views check: slow func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: slow shift, 8 arcs, 0 over 3.0 ps, 2 not modelled
    views check: fast func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: fast shift, 8 arcs, 0 over 3.0 ps, 2 not modelled

Every project check passed, and make signoff ended with status 0 after 143 minutes. The
views give no hold arc for scan_in[0] and scan_in[15] (not modelled, as in 1.1).

Before and after
----------------

======================================  ==================  ==================
Figure (sign-off)                       f08 (1.1)           e02 (1.2)
======================================  ==================  ==================
setup slack, func, SS                   +39.8 ps            +29.7 ps
setup slack, shift, SS                  +662.6 ps           +662.1 ps
hold slack, func, FF                    +9.8 ps             +10.5 ps
hold slack, shift, FF                   +6.1 ps             +7.8 ps
DRC (deck and router)                   0                   0
static drop, VDD and VSS                1.66%, 2.49%        1.66%, 2.49%
power at the workload, SS               163.1 mW            163.1 mW
placed cells (function and spare)       91,742              91,742
spares used and free                    0 and 1,976         26 and 1,950
views check                             fails on 2 arcs     passes (72 arcs)
======================================  ==================  ==================

The worst functional setup path is now the change's own (event_increment_q[1] to
CRC_FAIL's bit 0), 10.1 ps below 1.1's worst. The worst shift hold path is the new one from
scan_in[15] to the moved head of chain 15, 1.7 ps above 1.1's worst.
