Runs f11, a03 and a04: the held bench at 0.8 ns, the four-state netlist check and the flops
==========================================================================================

f11 is ``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8`` in a clean clone
of 26e952c, which adds the feed driver floor to 0f94f3f. Its layout equals trial a02's byte
for byte (final DEF and SPEF), and every timing, layout and deck check passed, with the
period and power goals met. It ended in SIGNOFF FAIL on two faults that the earlier trials
had not run into, because they had run only the layout checks. Its sign-off figures were
setup +20.0 ps at SS, hold +10.3 ps at FF, port skew 19.9 ps, clock pin slew 35.4 ps at TT
and power 98.9 mW at the workload at 1.25 GHz::

    FAIL  bench        15 of 16 items passed
            fail run/test=reset_core: BENCH FAIL, after: ERROR at 8139000 ps, cycle 10173:
            a handshake output is high at an edge with rst_n low
    FAIL  gatesim      22 of 24 items passed        (reset_core on both netlists, the same error)
            error netlist_reset_sync_no_clear: the command fails without the fault: X check failed
    SIGNOFF FAIL belay_harq (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, faults

The held bench at 0.8 ns
------------------------

The bench's write into a core clear asserts rst_n 0.5 ns after a pclk edge. pclk rises at
8.3 + 10k ns and clk at 0.4 + 0.8m ns, so for every odd k the reset falls exactly on a clk
rising edge, here at 8138.8 ns (the log rounds it to 8139 ns). The port monitor then reads
rst_n low in that time step while the handshake outputs still hold the state before the
reset synchronizer's asynchronous clear. It is the run's only error; the same run passes
at 0.8888 ns, where 0.5 ns after a pclk edge never meets a clk edge, and it fails the same
way in the simulator::

    test reset_core, seed 1, core clock 0.8000 ns
    3 transmissions, 730 output beats, 15 events, 46 apb accesses, 10923 cycles
    BENCH FAIL
    FATAL: tb/belay_harq_tb.sv:2903: 1 errors

A reset asserted exactly on a clock edge has no defined outcome in the block, and the bench
is held, so neither was changed. The items stand in ``tb/pending`` (the locked list lets any
item be listed with its reason), and sign-off's coverage and mutant checks, whose baselines
need every run to pass, are listed with it. A copy of the bench that waits 0.45 ns instead
passes reset_core in the simulator (``make bench-reset-offset``), and its self-test fails
on a top level whose ingest_tready lost its reset gate::

    PASS  bench-reset-offset +test=reset_core at 0.8 ns, rst_n 0.45 ns after the pclk edge
    ERROR at 351000 ps, cycle 438: a handshake output is high at an edge with rst_n low
    bench-reset-offset-selftest: rejected as it should be

The four-state netlist check
----------------------------

The fault entry's clean run failed: on the placed netlist, and on the synthesized one, the
four-state reset check found event_tvalid, out_tvalid, out_tlast and out_tuser unknown
after the clear, and STATUS read 00000XxX. The RTL passed, and 1.3's synthesized netlist
passed at 0.8 ns too, so the cause was in the new netlist. Tracing the first unknown
control flops back through the netlist from a value dump led to u_ctrl.u_sched.win_eligible,
the scheduler's eligibility of the nearest deadline. It took the bit 10 of whichever key the
last comparison selected, and with every entry empty after a reset their deadlines are
unknown, so the select was unknown although both choices were 1. The RTL's if statement
hides this, and 1.3's netlist happened to mask it. From 58bf394 the bit 10 of each level's
winner is written as the AND of both sides' bits, which is the same value in every known
state; synthesis of that RTL passed the check, and so did the placed netlist of a04.

Flops at RVT (a03)
------------------

The review's rule SG-3 keeps flops RVT unless their own clock-to-output is on a failing
path. a02's final layout has 210 SLVT flops, and 151 of them have more than 50 ps of setup
slack at their output at SS (of 209 timed), so synthesis, not a failing path, put them there. a03 mapped
every flop to RVT in synthesis (a dont-use list on LVT and SLVT flops) and left the layout's
repairs free to swap a flop on a failing path:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flops SLVT / LVT after layout
     - Hold buffers
     - SLVT share
     - Setup at SS (flow)
     - Hold at FF (flow)
   * - a02 (synthesis chooses)
     - 210 / 1,041
     - 5,028
     - 9.60%
     - +11.1 ps
     - +10.5 ps
   * - a03 (RVT flops in synthesis)
     - 164 / 1,251
     - 8,463
     - 5.26%
     - +6.8 ps
     - +11.0 ps

The repairs moved 164 flops to SLVT and about 950 to LVT on failing paths, and hold repair
then added 3,400 buffers, for less setup slack and the same hold slack. a03 was not taken,
and the synthesis script keeps its flop choice. The flops that synthesis takes to SLVT
without a failing path stand as a listed weakness against SG-3. Hold at FF is read after
every run (a02 +10.5 ps, a04 +9.3 ps in the flow's timing; 1.3 +9.4 ps at sign-off).

a04
---

a04 is 58bf394 with the scheduler change, from synthesis (77,084 cells) to the views::

    global route: worst setup slack 17.6 ps, hold 10.2 ps
    clock trim: chosen leaves as_built, root BUFx24_ASAP7_75t_L, mean 307.9 ps at SS (-1.0)
    eco: func.sdc, routed setup 8.7 ps, hold 9.3 ps, 0 slew or load violations
    views: typical, 16896 clock pins, worst slew 41.9 ps, 0 over 60 ps

The four-state check passes on its placed netlist. Its layout is the one that run f12
builds again from a clean clone.
