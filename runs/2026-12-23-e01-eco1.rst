Run e01: release 1.2 change stages in the working build
========================================================

Release 1.2's change stages on the rebuilt 1.1 base in the working build, from the stages
of d70f4c0 and the configuration of 26fb54d. It decided the term of counter 1 and gave the
first figures of the change. The base was rebuilt twice, once from a clean clone of the
released commit a556118 and once in the working build after the include line was added to
the Makefile. Both gave the digests now in ``eco/base_1.1.sha256``, and both equal run
f08's files byte for byte:

========================  ================================================================
synth/synth.v             23ed3a0386b3b87e694dd417946dc0db26410f4763cc132ed1c45be6a4b94176
final/belay_harq.def      2a5b0e8d1ce431bed14949643f696445c3b6d39db3605bcb32958d9231c1ee9a
final/belay_harq.v        e229e8e12f97f1a2475d2cd26354a99b827e8416e4f946f12d5090ec36c2906f
final/belay_harq.spef     ec5854063cb60b6b8f6599b04075207b6083036838ffb641e366eebf28624c68
========================  ================================================================

Derivation
----------

Equivalence of the frozen synthesized netlist with the patched RTL ended not equivalent,
as it must, with ten differing registers and none undecided: core_rdata_q[8] and [9],
ECC_CORRECTED's count_q[3:0] and count_q[0] of the other four counters. The connect stage
then found that the change feeds exactly those ten.

Feasibility
-----------

Slack at each changed register's D pin on the base with its SPEF (SS setup, FF hold,
functional mode), and the cost of the trial connection on placement estimates::

    endpoint                      setup base  cost  expected   hold base  cost  expected
    core_rdata_q[8]/D                  230.8  29.4     201.4        33.5 -11.3      44.8
    core_rdata_q[9]/D                  169.7  42.4     127.3        44.0  -9.1      53.1
    g_counter[0].count_q[0]/D          165.4  43.7     121.7        34.6  12.4      22.2
    g_counter[0].count_q[1]/D          153.9  50.4     103.5        52.5  34.7      17.8
    g_counter[0].count_q[2]/D          154.1  43.0     111.1        49.9  17.9      32.0
    g_counter[0].count_q[3]/D          151.9  43.1     108.8        61.5  35.6      25.9
    g_counter[1].count_q[0]/D          206.5  38.2     168.3        48.0  18.1      29.9
    g_counter[2].count_q[0]/D          151.1  45.7     105.4        44.6  19.7      24.9
    g_counter[3].count_q[0]/D          190.0  40.5     149.5        53.9  25.9      28.0
    g_counter[4].count_q[0]/D          295.5  40.8     254.7        57.5  25.2      32.3

In the shift mode the same D pins have over 9 ns of setup slack, and the moved chain heads'
scan inputs at FF expected +7.8 ps (apb_wdata_q[1]) to +32.8 ps of hold. Every item was
expected to close, so all three items are in 1.2. The base slack above is the extracted
slack of the base, but the routed change later showed that the estimate of the change's
own cost was far too low (below).

Counter 1
---------

The first connection took counter 1's term from net6798, which drives the NOR2 at each of
its bits' D pins like the net that is high while counter 0 is cleared or reset. Sign-off's
equivalence check on the connected netlist failed::

    FAIL  equiv        5 of 6 items passed, 605 s
            fail registers: 1 of 16599 registers' next states differ from the synthesised netlist: u_apb.g_counter[1].count_q[0]

net6798 is a buffered copy of the active-high reset. Counter 1's clear decode is _048980_
(an AND2 of the accepted access and its address decode), which enters each bit through the
C input of an AO221 apart from the reset. The term's NAND2 now takes _048980_, which gives
NOT(rst_n AND clear) as the other counters' nets do. Sign-off's equiv check and the
project's equivalence run then passed on the connected netlist (106 s and 64 s). The
project's run on the wrong netlist had given no answer rather than a difference.

Route and timing
----------------

The route stage touched 71 nets, routed them in 520 s of detailed routing with no
violation, and left no antenna violation. The change's worst path in the flow's own
timing::

    u_apb.event_increment_q[1] QN -> OR chain of the saturation -> _126439_ (NOR2, old D)
      -> spare_04_01_inv_0 -> spare_04_01_oai22_1 -> u_apb.g_counter[2].count_q[0]/D
    slack 21.3 ps (SS, func)

The feasibility stage expected +105.4 ps at this pin. Counter 2's (CRC_FAIL) OAI22 and inverter came
from group 04_01, 25 um above the register, because the two OAI22 cells of the nearest
group (04_00) and of the APB group went to counter 0. The old next-state net now runs up
to the inverter and the new net back down, and the placement estimate of those wires was
far short of the routed ones. The change closes with margin, so it was kept, and the
procedure now says to route a change that goes past the nearest group in a scratch copy
before judging it.

Sign-off without the function checks
------------------------------------

``signoff run signoff/belay_harq_eco1.toml --only`` every check but design, bench,
coverage, mutants, gatesim, rebuilt, faults and record passed all of them (23), with
antenna and levels not applicable. Goals failed only because the bench was not run (no
cb_cycles figure), and the four goals of the change passed. The project's scan flush
through the new chain order, four-state netlist check, SLVT share, bus layers, floorplan
check with the used spares, bump sites and views check passed on the changed layout.

Before and after
----------------

======================================  ==================  ==================
Figure (sign-off)                       f08 (1.1)           e01 (1.2)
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
cells added, removed, moved, resized    (not judged)        0, 0, 0, 0
nets rerouted                           (not judged)        95
======================================  ==================  ==================

Not run in e01: the function checks on the final testbench patch, the faults and the
record. Those are in run e02.
