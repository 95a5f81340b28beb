Repair sequence at placement
============================

Runs p01 and p02 placed every unit that had landed, with a register stand-in of the same ports in
place of ``harq_ctrl`` and its two SRAMs. Synthesis was at medium effort. Timing is at the SS corner
with 5% OCV, 10% on the macros, 27 ps of setup uncertainty and ideal clocks.

Failure
-------

In p01 the worst paths ran from the write skid flag of mouth 0 into the write data pins of banks 0
and 1::

    Startpoint: u_pstore.gen_mouth[0].u_mouth.mouth_skid_valid_q$_SDFF_PP0_
    Endpoint: u_pstore.gen_bank[1].u_bank.u_macro
         1   33.62  538.62  276.63  877.51 ^ _076286_/Y (INVx1_ASAP7_75t_R)
         1   20.61  325.50  358.61 1236.12 ^ remap12944/Y (AO22x1_ASAP7_75t_R)
                                 -440.76   slack (VIOLATED)

The inverter sat at (129.9, 200.9) um, above the keep-out, and the multiplexer at (32.6, 106.4) um.
Legalization after ``repair_timing`` had moved cells by up to 108 um, and no electrical repair
followed it, so pins were left over the 320 ps slew limit, the worst at 748 ps.

Fix
---

``flow/place.tcl`` now legalizes after the first ``repair_design``, and runs ``repair_design`` and
``detailed_placement`` again after ``repair_timing``. The second and third legalizations moved no cell.

====  ==========  ==========  =================  ===========
Run   WNS (ps)    TNS (ps)    Worst slew (ps)    Cells
====  ==========  ==========  =================  ===========
p01   -440.8      -1163.8     748                78567
p02   31.2        0.0         under 320          not counted
====  ==========  ==========  =================  ===========

Note for the RTL
----------------

The bank address, write data, enable and write enable leave ``pstore_mouth`` through the skid and
read multiplexers, after the mouth registers. The write data pins of a mirrored bank lie 29 to 96 um
up the 12 um channel, where no cell may stand, so the multiplexer output drives that wire itself.
Registering the bank port after the multiplexers would let a flop drive the channel, at the cost of
one cycle in the write and read latencies.

Not checked
-----------

No clock tree, routing or hold repair was run. The stand-in for ``harq_ctrl`` has none of its logic.
