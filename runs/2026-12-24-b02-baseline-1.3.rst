Runs k01 and b02: release 1.2's pins, and the power baseline of release 1.3
==========================================================================

Run k01 rebuilt the floorplan of release 1.2 from its released commit 6a59566 (``make
floorplan`` in a clone, with an empty build folder) to record 1.2's pins. Pins are placed at
the floorplan and kept by every later stage, which 1.2's [frozen] pins held. Its DEF gave
``doc/pin_places.csv`` (``scripts/compare_pins.py --write``): 530 signal pins with their
layers and shapes, and the die of 418.446 x 280.260 um. Its pin order equals
``doc/pin_order.csv``.

Run b02 is ``make signoff`` in a clone of 3e57be4, the first commit of 1.3: the folded
sources (1.2's patches applied to rtl/ and tb/) laid out with the 1.1 flow and spares,
then sign-off and the project's checks. It was named b01 in the commit messages of
a8f5219 and 82fb5d1, a name that the run table already held. It is the baseline that every
1.3 measure is held against.

Result
------

::

    FAIL  electrical   11 of 13 items passed, 312 s
            fail slew/func/SS: 9 pins over; worst u_rm.u_gearbox.u_hold_gate.u_icg/SE 0.3689 ns (at most 0.32),
            u_rm.u_column_gate.u_icg/SE 0.3669 ns (at most 0.32)
    figures: bench_engines=1 bench_cb_cycles=246 synth_cells=77142 ... cell_area_um2=13944 ...
             power_mw=163.67 period_ns=0.8888 setup_slack_ns=0.036531 hold_slack_ns=0.009903
    SIGNOFF FAIL belay_harq (not signed off): 29 passed; failed: electrical

Two faults of the unchanged flow came out of this run. scan_mode is held at 0 by case
analysis through every electrical repair, so its net, which reaches every clock gate's
test enable and the reset bypasses, never got a buffer tree; with the folded netlist's
placement nine test enables saw 369 ps of slew (PR-5). The floorplan's pin placer follows
the netlist, and it put 469 of the 530 pins elsewhere than 1.2's (PR-4). Both are fixed in
the flow of 1.3 (a8f5219, 364353d). Neither touches power.

Power breakdown
---------------

``make power-breakdown`` on b02's sign-off folder (``scripts/power_breakdown.py``), at SS
with 1.2's power settings::

    power_mw                      163.67
    internal_power_mw              93.12
    switching_power_mw              7.41
    leakage_power_mw                3.14
    clock_power_mw                  5.41
    sequential_power_mw            11.20
    combinational_power_mw          5.23
    macro_power_mw                141.83
    of which fixed macro figures     60.00   (power.macro_mw, whatever the activity)

The power settings add 4 mW to each bank and 1.5 mW to each other macro (60 mW) whatever
the activity, so 103.7 mW of the 163.7 mW can change. Of that, the macros' Liberty power is
81.8 mW, the registers 11.3 mW, the clock tree 5.4 mW and the other cells 5.2 mW. Leakage
of the standard cells is 0.56 mW in all (2.58 mW is the macros').

.. list-table:: Largest units (mW). Combinational cells carry no unit in their names, so they
   stand at the top level with the clock tree
   :header-rows: 1

   * - Unit
     - Total
     - Registers
     - Macros
   * - page-store banks (12)
     - 38.02
     - 0
     - 38.02
   * - code-block buffer (6 register files)
     - 37.49
     - 0
     - 37.49
   * - top level (clock tree, combinational cells)
     - 10.57
     - 0
     - 0
   * - process table
     - 4.20
     - 1.04
     - 3.16
   * - link table (page_alloc)
     - 3.27
     - 0.11
     - 3.16
   * - schedule queue (sched)
     - 2.11
     - 2.11
     - 0
   * - encoder engines
     - 1.59
     - 1.59
     - 0
   * - rate matcher
     - 0.95
     - 0.95
     - 0
   * - event FIFO (event_port)
     - 0.60
     - 0.60
     - 0

By register bank, the largest are the schedule queue's entries (1,536 flops, 1.65 mW) and
the event FIFO's entries (512 flops, 0.55 mW), both held by load enables and not gated. The
engines' registers and the mouth stations are already gated.

Macro clock pins
----------------

Every one of the 26 macro clock pins has one rising edge a cycle (1.126 GHz), so each takes
3.03 mW at 2.69 pJ an edge, 78.8 mW in all. The plan's estimate of about 79 mW is confirmed.
The access enables' duty at the workload (from the activity of ce_in, ren_in and wen_in)
says how much of that gating can save:

.. list-table::
   :header-rows: 1

   * - Pins
     - Enable high (fraction of cycles)
     - Share now (mW)
     - Share gated (mW)
   * - 12 bank clocks
     - 0.092
     - 36.3
     - 3.3
   * - process table, link table
     - 0.042, 0.049
     - 6.1
     - 0.3
   * - 6 register-file write clocks
     - 0.061
     - 18.2
     - 1.1
   * - 6 register-file read clocks
     - 0.436
     - 18.2
     - 7.9

So macro clock gating was expected to save about 66 mW and bring the figure near 98 mW,
below the plan's estimate of 111 mW because the register files' read clocks are idle in
56% of the cycles, not never. The power check's per-instance file gives each register file
one figure (6.25 mW), which the edges of its two pins explain (3.03 + 3.03 mW, and 0.19 mW of
its own).

Against release 1.2
-------------------

1.2 (run e02) gave 163.1 mW on the 1.1 layout with the same settings, so the folded
sources on a fresh layout of the same flow cost 0.6 mW more (163.7 mW). Setup slack at SS
is +36.5 ps (e02: +29.7 ps), hold +9.9 ps (e02: +7.8 ps in shift). Synthesis gives 77,142
cells (1.2's patched RTL gave the same count as the reference of its equivalence).
