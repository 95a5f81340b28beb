Run f01, complete sign-off of the rebuilt block
===============================================

Run f01 rebuilt the block from a clean build folder (``make gds views``, 33 minutes on eight
threads beside other runs) from the tree of commit 17ec085, and ran the whole sign-off
configuration in both modes with ``--record`` (40 minutes). It carries the fixes of the first
full pass: the reserved command bits allowed as unread, the reset synchronizer kept whole in
synthesis, the shift-mode ECO and the bump sites modelled as 16 um pads. Two RTL changes
were made while it ran (commit c7904cc) and are not in its layout.

Result
------

::

    FAIL  crossings    4 of 5 items passed
            fail reset/rst_n: presetn to u_apb.apb_settle_q[1]: stage 1 of 2 (u_apb.apb_settle_q[1]) must feed
            one flip-flop of its own clock and nothing else ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: event_tready
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.043 % (at most 3), 19.2 mV at u_cbbuf.g_slice[1].u_rf.u_ram (258.904, 16.08)
            fail drop/VSS: 3.6633 % (at most 3), 23.1 mV at u_cbbuf.g_slice[1].u_rf.u_ram (258.904, 16.08)
    figures: synth_cells=78180 die_area_um2=1.1741e+05 core_area_um2=1.1441e+05 cell_area_um2=13537
             power_mw=162.69 setup_slack_ns=0.017001 hold_slack_ns=0.009041 cb_cycles_ratio=0.68333
    SIGNOFF FAIL belay_harq (not signed off): 25 passed; failed: crossings, ir, electrical

Slack (39 of 39, both modes, SS, TT and FF), clocks, DRC, LVS, routing, placement, grid,
equivalence, the RTL proof, gate-level simulation, the bench, coverage, mutants (four
survivors, within the bars), structure, constraints and goals passed. The layout flow read
setup +6.6 ps and hold +9.1 ps after the ECO, and sign-off +17.0 ps and +9.0 ps.

Diagnosis
---------

* Crossings. Keeping ``reset_sync`` whole did not help: synthesis built the bypass
  multiplexer inside it as an OA222 that takes presetn on two inputs, one of them redundant
  once scan_mode is 0, so the structure still carries presetn to every flop that the APB
  reset clears. Commit c7904cc builds the bypass from an INVx1 and an AO22x1 instantiated in
  the wrapper. Its synthesis connects presetn to the two synchronizer flops and to the AO22's
  A2 pin alone, and the block placed at WNS +30.6 ps. That netlist has not been through the
  crossing check.
* Port buffer. Placement buffers every port, and the later repair removed the buffer of
  event_tready, which then drives a gate straight. The port buffers need to be held through
  the repair in the placement script.
* Static drop. The worst points are the supply pins of the code-block register files on the
  south edge, far from the M8 and M9 straps' feed points; the worst standard cell is at 1.1%.
  Denser M5 straps over the register files, joined to M6, are the next change to try.
* The four-state check on the f01 netlist found out_tlast and out_tuser unknown after reset.
  The rate matcher loaded them from its unreset packet queue while no beat was sent. Commit
  c7904cc loads them only with a beat, and the check passes on that RTL.

Not run
-------

The layout of c7904cc has not been routed or signed off, and the project's scan-flush and
bus-layer checks ran on the f01 layout only.
