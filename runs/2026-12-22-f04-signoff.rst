Run f04, the frozen RTL signed off
==================================

Run f04 is ``make gds views`` and then ``make signoff SIGNOFF_FLAGS=--record`` on commit
cba6ab8: the frozen RTL of c7904cc, the outline fixed in the floorplan settings, the grid
designed to the bump map, the clock repeaters for far sinks, and an empty pending list. The
chain took 43 minutes from synthesis to the views, and the sign-off run 44 minutes. The
build folder held f03's synthesis, which the chain reused because its inputs were
unchanged; every later stage ran afresh. ::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       8 of 8 items passed
    figures: synth_cells=76818 die_area_um2=1.1727e+05 cell_area_um2=13641 power_mw=163.06
             setup_slack_ns=0.035929 hold_slack_ns=0.008942 cb_cycles_ratio=0.683 ...
    SIGNOFF PASS belay_harq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks then ran on the final netlist and DEF (``make signoff-scripts``)::

    signoff-scripts: PASS scan-flush            (16 chains)
    signoff-scripts: PASS xcheck-netlist
    signoff-scripts: PASS check-slvt            (SLVT share 4.86%)
    signoff-scripts: PASS bus-layers            (10 of 10 buses, 97.5% to 99.8%)
    signoff-scripts: PASS check-floorplan-routed
    signoff-scripts: PASS bus-latency           (10 of 10 latencies as planned)
    signoff-scripts: PASS power-sources-check   (1400 feed points)

The run was made with ``--record``, so runs/signoff.csv holds its figures.

Closed classes
--------------

=====================================  ======================  ======================
Class                                  Before                  f04
=====================================  ======================  ======================
Static drop, VDD (sign-off, new map)   2.88% (i01, f03)        1.67%, 10.5 mV
Static drop, VSS (sign-off, new map)   5.11% (i01, f03)        2.50%, 15.7 mV
Worst clock pin slew at TT             60.2 ps (f02, f03)      34.0 ps (sign-off)
Port buffer of event_tready            missing (f01)           electrical 13 of 13
Four-state check, final netlist        fail (f01)              pass
Router markers at the keep-out         12 (f01 to f03)         0
Setup, worst of both modes, SS         +17.0 ps (f01)          +35.9 ps
Hold, worst of both modes              +9.0 ps (f01)           +8.9 ps (shift, FF)
=====================================  ======================  ======================

Drop. The worst points are still the register files' supply pins (u_cbbuf.g_slice[2] on
VDD, g_slice[3] on VSS), and the worst standard cell reads 4.8 mV on VDD and 7.3 mV on
VSS. The east bank (u_pstore.gen_bank[11], nearest VSS pad about 50 um away) reads 1.4 mV
on VDD and 2.3 mV on VSS, and the west bank gen_bank[0] 2.8 mV on VSS, the worst of the
banks. The drop study that chose the grid is in its own record.

.. image:: ../doc/images/drop_vss_f04.png
   :width: 600

Clock slew. In f03 the tree builder fed the station gate of mouth 2, north of the keep-out,
from a leaf buffer west of it; the router took the 75 um branch round the keep-out and
the gate's clock pin read 60.2 ps at TT. The clock-tree script now puts a repeater halfway
along every sink's branch longer than 40 um (two in f04), and the worst clock pin is a
register of the segmenter at 34.0 ps.

Router markers. The twelve markers were the M5 VSS straps' ends 67 nm from the keep-out's
obstruction, under the 72 nm that the technology LEF's spacing table asks of a wire 0.12 um
wide or more. The GDS has no shape in the keep-out, so the deck had nothing to flag. The
grid is now built against the obstruction grown by 0.1 um on the strap layers, and the
ends stand 0.34 um away. A first try that grew it on M1 and M2 too cut the rails of the
rows that touch the keep-out, and CI's flow check found nine cells without VSS
(PSM-0069), which the following commit mended.

Worst paths
-----------

The five worst paths of each mode, from ``make worst-paths`` on the final database and its
SPEF (each corner in a session of its own). Places are the cells' origins in um.

.. list-table:: Setup at SS
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Start
     - End
   * - func
     - 29.0
     - event_tready (port, west edge, y 22)
     - u_ctrl.u_events.count[1] (18, 36)
   * - func
     - 31.8
     - event_tready (port)
     - u_ctrl.u_events.event_tvalid (17, 35)
   * - func
     - 41.0
     - u_rm.desc[14] (223, 93)
     - u_rm.filler_start[13] (208, 89)
   * - func
     - 42.9
     - u_enc.u_seq.high_a[3] (237, 62)
     - u_enc.g_engine[0].u_engine.remainder_b[0] (240, 66)
   * - func
     - 43.7
     - u_enc.u_seq.rom_set[1] (211, 41)
     - u_enc.u_seq.rom_q[6] (222, 35)
   * - shift
     - 664.3 to 676.5
     - u_apb.apb_wdata_q[29], [8], [26], [23], [22] (133 to 147, 2 to 5)
     - u_apb.core_wdata_q of the same bits (132 to 148, 10 to 11)

.. list-table:: Hold at FF
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Start
     - End
   * - func
     - 10.5
     - u_ingest.port_last_q (73, 71)
     - u_ctrl.u_table.job[76]/SI (71, 71)
   * - func
     - 11.0
     - u_seg.u_params.tbs[5] (177, 85)
     - u_seg.u_params.b_bits[3]/SI (181, 85)
   * - func
     - 11.1
     - u_seg.u_crc.pass[1] (203, 167)
     - u_seg.u_crc.state[16]/SI (206, 168)
   * - func
     - 11.1
     - u_ctrl.u_table.s4_quot[3] (73, 25)
     - u_ctrl.u_table.s5_entry[22]/SI (69, 25)
   * - func
     - 11.5
     - u_seg.room[5] (204, 112)
     - u_seg.room[8]/SI (204, 112)
   * - shift
     - 9.8
     - scan_in[15] (port, south edge, x 83)
     - u_apb.apb_wdata_q[31]/SI (139, 2)
   * - shift
     - 10.5 to 11.1
     - the first four functional paths above
     - the same scan inputs

These figures are the layout tool's; sign-off read +35.9 ps of setup (func, SS, the same
event_tready path) and +8.9 ps of hold (shift, FF, the same scan_in[15] path).

What limits them. The setup end is the ready input of the event port: 445 ps of input
delay leave 444 ps of the period before uncertainty, and the path from the west pin through
the port buffer to the event FIFO's count runs about 30 um. The next three are
register-to-register paths in the rate matcher and the encoder's sequencer at 41 to 44 ps. Hold ends on scan inputs of
neighbouring flops, held up by the 8 ps uncertainty and the ECO's 5 ps margin: the hold
repair of the ECO stops at its margin. scan_in[15] runs 56 um to the first flop of the
APB chain. To gain setup margin, the next step is to pull the event port's count register
toward the west pins or to retime the ready into a flop; to gain hold margin, a larger ECO
hold margin on the scan inputs, at the cost of delay cells on the shift paths.

Not run
-------

The release run (``--release``) and a complete ``make signoff`` from a clean clone were not
part of f04. The timing of the macros rests on typical-only views and is an estimate, as
sign-off's notes say. The mutant draw left five survivors (0, 7, 90, 102 and 106), within
the bars; survivor 7, the scan-mode enable of the reset bypass, is new with the kit-cell
bypass of the frozen RTL.
