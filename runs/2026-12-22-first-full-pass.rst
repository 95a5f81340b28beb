First full pass
===============

Run s01 took the whole block from synthesis to a merged GDS through the make chain (``make
gds views``, 15.6 minutes on eight threads from synthesis) and then ran the complete sign-off
configuration in both modes (66 minutes). The RTL was that of commit e36d919, with the
control units. The sign-off verdict was FAIL, with 25 checks passed and four failed.

Layout
------

====================  ==============  ============  ===================================
Stage                 Setup (SS)      Hold (FF)     Note
====================  ==============  ============  ===================================
clock tree            +27.9 ps        +10.0 ps      core latency 307 to 325 ps, skew 18.5 ps
global route          +23.2 ps        +10.1 ps      18 gcell edges over adjusted capacity, all with free tracks
detailed route        +22.2 ps        +9.3 ps       0 router violations
ECO, shift mode       +613.5 ps       +22.3 ps      hold was -41.9 ps at scan_in ends, 832 nets routed again
ECO, functional       +22.2 ps        +10.0 ps      nothing to repair
final, filled         +22.2 ps        +10.0 ps      ``check_drc`` 0 violations, GDS merged with 0 errors
====================  ==============  ============  ===================================

Every one of the 16,517 clock pins stayed under 60 ps of slew at the typical corner (worst
41.9 ps). An earlier route of the same placement, without the shift-mode ECO, failed the
sign-off slack check on hold in the shift mode: the functional constraints leave scan_in
without a hold check, so no stage had repaired the first scan input of ten chains (worst
-38.9 ps at SS). The ECO stage now repairs the shift mode first.

Sign-off
--------

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": cmd_data[0] ...
    FAIL  crossings    4 of 6 items passed
            fail reset/rst_n: presetn to u_apb.apb_settle_q[1]: stage 1 of 2 (u_apb.apb_settle_q[1]) must feed
            one flip-flop of its own clock and nothing else ...
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 168.66, 125.0] lies on no wire of VDD
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for belay_harq: run once with --record, and commit it
    figures: synth_cells=76581 core_area_um2=1.1419e+05 power_mw=162.46 setup_slack_ns=0.021231
             hold_slack_ns=0.010143 cb_cycles_ratio=0.68333
    SIGNOFF FAIL belay_harq (not signed off): 25 passed; failed: structure, crossings, ir, record

Slack, clocks, electrical, DRC, LVS, equivalence, the RTL proof, gate-level simulation,
coverage, mutants, placement, routing and the constraints checks passed.

Diagnosis and fixes
-------------------

* Unread inputs. Bits 11 to 0 of every command are reserved and ignored. They are now
  listed as allowed unread inputs with that reason.
* Reset crossing. Synthesis had folded the scan bypass of the APB reset synchronizer
  (``rst_n = test_mode ? arst_n : stage2_q``) into the reset logic of the flops behind it,
  for example an OA222 that takes ~presetn on two inputs and scan_mode on a third. The
  function no longer depends on presetn once scan_mode is 0, but the structure does, so the
  case analysis of the crossing check could not cut the path. The synthesis script now keeps
  ``reset_sync`` as a module of its own, and presetn then reaches only the synchronizer and
  its bypass.
* The shift-mode entry for the resets matched nothing, because the check does not search
  the shift mode. It was removed.
* Two bump sites beside the keep-out had been moved off their straps. The source script now
  keeps each site one micron inside a strap's ends.
* The run table of the sign-off command is written by the final run with ``--record``.

The static IR drop was therefore not measured in this run.
