Runs t01 to t03: the power measures of release 1.3
==================================================

Three layouts in working clones, each to the final database, views and a partial sign-off
(``--only power,slack,clocks,electrical``, t02 without it), with the clock report of
``scripts/clock_report.tcl`` on each final database. They were judged in the order of
b02's breakdown: macro clocks first, then the register banks, with the clock tree's
means held throughout.

Macro clock gating (t01)
------------------------

t01 is the flow of 788ee78 with the macro gates of 9da89b2: every SRAM wrapper gates its
macro's clock by its own access enable, an ICGx2 beside each of the 26 pins. Power fell
from 163.7 to 97.3 mW, the macros' Liberty power from 81.8 to 15.7 mW, within 1 mW of
b02's prediction. Sign-off's slack held (+27.9 ps setup at SS, +6.1 ps hold), but::

    fail slew/func/SS: 11 pins over; worst u_rm.u_column_gate.u_icg/SE 0.3282 ns (at most 0.32)

and the clock report showed the gates too weak for a 25 fF macro pin::

    u_cbbuf.g_slice[1].u_rf.u_ram/wclk     391.1   +89.1   128.4   (SS arrival, against the registers' mean, slew)
    u_pstore.gen_bank[4].u_bank.u_macro/clk 347.6  +45.6   118.1

ICGx2 takes about 85 ps and gives about 150 ps of slew into 28 fF at SS, where ICGx8DC
takes about 35 ps and gives 42 ps. The gates became ICGx8DC, fed from the leaf-level
net whose driver is nearest the pin, and scan_mode is freed for every electrical repair
(a8f5219).

Clock tree (t02)
----------------

t02 (a8f5219) cured the slew (33 to 38 ps at SS at every macro pin) and the scan_mode net,
but its tree came out later than 1.2's::

    clock report: core_clk SS mean insertion 323.6 ps against 309.8 ps (+13.8, within 10): FAIL
    views: typical, 16847 clock pins, worst slew 72.6 ps, 2 over 60 ps

The tree's structure is t01's (nine levels), but the builder chose other sizes and places
for the same levels, and the clock port's net, loaded by the root's input, took 15.9 ps
against 11.5 ps. A uniform shift moves the port budgets' reference and nothing else, so it
is set after routing, on the extracted wires: the clock trim stage (1a869ef) times the
registers' mean for every root size and every least size of the leaf buffers. On t02's
routed database::

    clock trim: leaves as_built, root BUFx24_ASAP7_75t_L, mean 323.5 ps
    clock trim: leaves as_built, root BUFx12f_ASAP7_75t_L, mean 317.0 ps
    clock trim: leaves as_built, root BUFx4_ASAP7_75t_L, mean 335.6 ps
    clock trim: leaves BUFx6f_ASAP7_75t_L, root BUFx12f_ASAP7_75t_L, mean 312.6 ps
    clock trim: chosen leaves BUFx6f_ASAP7_75t_L, root BUFx12f_ASAP7_75t_L, mean 312.6 ps at SS (+2.8)
    clock trim: routed, mean 315.2 ps at SS

A smaller root is earlier down to BUFx12f, because the port's driving cell sees less load,
and later below it; raising every trunk buffer to BUFx24 moved the mean by 0.5 ps and was
dropped. The stage reaches about 20 ps either way, enough for the spread seen between
trees (t01 302.1 ps, t02 323.6 ps). t02 was not taken further.

Register clock gating (t03)
---------------------------

t03 adds the register gates of 78c2631 (32 queue entries, 16 event FIFO entries and the
event output data, each gated by its own load condition) to a8f5219's flow, and the trim
stage of 1a869ef from its routed database on. Its tree came out at 308.9 ps, so the trim
left it as built::

    clock trim: chosen leaves as_built, root BUFx24_ASAP7_75t_L, mean 308.9 ps at SS (-0.9)
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    figures: power_mw=95.232 period_ns=0.8888 setup_slack_ns=0.029275 hold_slack_ns=0.009445

The queue's registers fell from 2.11 to 0.50 mW and the event FIFO's with them, 2.0 mW in
all.

.. list-table:: Each measure's effect (SS, workload; slack from sign-off, clock means from the clock report)
   :header-rows: 1

   * - Run
     - Power (mW)
     - Macros, Liberty (mW)
     - Registers (mW)
     - Setup / hold (ps)
     - core_clk mean SS / FF (ps)
     - Macro pins, SS slew / against the registers (ps)
   * - b02, baseline
     - 163.67
     - 81.83
     - 11.25
     - +36.5 / +9.9
     - not measured
     - buffer beside each pin, as 1.2
   * - t01, macro gates (ICGx2)
     - 97.27
     - 15.72
     - 11.35
     - +27.9 / +6.1
     - 302.1 / 186.6
     - 118 to 130 / +35 to +89
   * - t02, ICGx8DC, scan_mode tree
     - not run
     - not run
     - not run
     - flow +23.3 / +10.1
     - 323.6 / 196.5
     - 33 to 38 / -13 to +77
   * - t03, register gates, trim
     - 95.23
     - 15.73
     - 9.19
     - +29.3 / +9.4
     - 308.9 / 191.8
     - 33 to 37 / -1 to +71

Repair and hold buffers
-----------------------

The final netlist of t03 holds about 14,800 buffers that the flow added after synthesis,
read by cause with a query that follows each buffer to its first load that is not one::

    buffers: hold,register_SI 5831        (shift-mode hold between neighbouring flops at FF)
    buffers: hold,register_D 1574
    buffers: hold,macro 1397              (about 50 ps of hold at every SRAM input pin)
    buffers: hold,logic 558
    buffers: rebuffer,logic 3371          (setup and slew repair)
    buffers: rebuffer,register_SE 1025    (the scan enable's tree)
    buffers: rebuffer,register_D 584
    buffers: rebuffer,macro 291
    buffers: rebuffer,register_SI 130

The hold buffers take 0.35 mW and the repair buffers 1.0 mW at the workload, 1.4% of
95.2 mW, and each serves a hold or slack bar, so none was removed.

Threshold voltage
-----------------

The standard cells' leakage is 0.56 mW at SS in b02 (RVT 0.14, LVT 0.21, SLVT 0.21 mW), and
most LVT cells are clock buffers and spares. Moving cells with slack to spare to a higher
threshold voltage could save less than 0.5 mW, so it was not done; the target is met
without it.

Not checked
-----------

t01 to t03 ran no function checks, equivalence, IR drop, DRC or LVS; run f09 runs all of
them on t03's sources. The macro pins' arrivals are reported, not bound: the late ones
(banks 7 and 9, +67 and +71 ps at SS) are fed through clock repeaters, and sign-off's
slack holds with them.
