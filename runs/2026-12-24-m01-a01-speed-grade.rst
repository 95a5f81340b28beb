Runs m01 and a01: release 1.4 at 800 ps, baseline and threshold voltage
======================================================================

Release 1.4 closes 1.3's function with the core clock at 800 ps. m01 measured what 1.3's
layout and synthesis lack at the new period, and a01 took the first step that m01
justified, the flow's own threshold-voltage and sizing repair at 800 ps. a01 met every
timing item of sign-off, so the later steps of the plan (retiming, bus stations, macro gate
feeds) were not taken.

Baseline (m01)
--------------

1.3's final database and SPEF (trial t03, whose final DEF and SPEF equal f09's byte for
byte) were timed with the constraints of 6ece7c2 (800 ps) by ``flow/path_classes.tcl``,
one session a corner, at SS for setup and FF for hold in both modes. 663 endpoints fail
setup at SS in ``func``. Hold at FF and setup in ``shift`` have no failing endpoint, since
neither depends on the core period.

.. list-table:: failing endpoints of 1.3's layout at 800 ps, setup at SS, ``func``
   :header-rows: 1

   * - Region
     - Class
     - Endpoints
     - Worst (ps)
     - TNS (ps)
     - Cells after launch (buffers)
     - Net delay share
     - Worst path
   * - east
     - logic
     - 326
     - -65.7
     - -5,101.8
     - 21 (4)
     - 0%
     - encoder sequencer divider, div_bit to div_rem
   * - centre
     - logic
     - 179
     - -59.0
     - -2,770.4
     - 22 (4)
     - 1%
     - segmenter parameter divider, state to divisor
   * - west
     - logic
     - 79
     - -52.0
     - -1,558.8
     - 20 (1)
     - 0%
     - schedule queue, m2_key to win_index
   * - west
     - port
     - 28
     - -41.8
     - -436.9
     - 11 (4)
     - 2%
     - event_tready to the event FIFO count
   * - east
     - port
     - 22
     - -35.9
     - -268.0
     - 10 (6)
     - 7%
     - out_tready to out_tuser
   * - mouths
     - bus station
     - 26
     - -35.0
     - -364.3
     - 4 (4)
     - 13%
     - ingest head to mouth 5's write register
   * - west
     - macro
     - 2
     - -14.4
     - -16.7
     - 5 (4)
     - 10%
     - mouth 0's skid to bank 1's write data
   * - mouths
     - clock gate enable
     - 1
     - -10.1
     - -10.1
     - 5 (4)
     - 10%
     - segmenter read valid to mouth 5's station gate

The net delay share is the sum of the net arcs over the data arrival after the launching
register. Every class is dominated by cells: the logic classes are 20 to 22 cells deep
with almost no net delay, and even the head-to-mouth stage, 360 um of repeated wire,
spends 87% of its time in its four buffers. The standard cells of that layout are 3.32%
SLVT. Cells at a lower threshold voltage are about a quarter faster than RVT, and the worst
class needs 9% of its arrival, so threshold voltage and sizing came first. No class
needed a retimed register on this evidence, and the two ready inputs were left as they
are (SG-2).

Synthesis of the same RTL at 800 ps, with 1.3's script and settings (6ece7c2), gave
79,384 cells (1.3: 76,915), 16,465 registers and 53,946 um2 (1.3: 53,788), with 227 SLVT
flops where 1.3 had 131. Its layout estimate missed the clock by 110 ps (1.3: 80 ps at
888.8 ps); its worst estimated paths ran from the core reset synchronizer's output to the
gated ready and valid outputs (-144.8 ps) and from out_tready to the output register
(-56.6 ps). The estimate takes no repair and puts the reset synchronizer's output late,
so these were read as a list of paths to watch, not as a verdict.

Threshold voltage and sizing (a01)
----------------------------------

a01 is the flow of 6ece7c2 at 800 ps, in a build folder of its own: synthesis, floorplan,
placement with repair, clock tree, global route, detailed route, clock trim, the routed
repair of both modes and the final stage, then ``signoff run --only
slack,electrical,clocks``. Repair at each stage may change a cell's threshold voltage and
size on a failing path. The floorplan's utilization is 48.1% (1.3: 48.0%).

::

    slow: setup 3.3 ps, hold 23.0 ps                 (clock tree)
    global route: worst setup slack 15.5 ps, hold 10.2 ps
    clock trim: chosen leaves BUFx6f_ASAP7_75t_L, root BUFx12f_ASAP7_75t_L, mean 308.8 ps at SS (-0.1)
    clock trim: routed, mean 307.2 ps at SS
    eco: shift.sdc, routed setup 573.9 ps, hold -42.9 ps, 0 slew or load violations
    eco: func.sdc, routed setup 7.3 ps, hold 10.7 ps, 0 slew or load violations
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed

Sign-off's setup slack is +11.2 ps at SS (``func``), hold +10.6 ps at FF, port skew
22.9 ps against the 40.0 ps bar, and the worst clock pin slew 35.3 ps at TT. Below 20 ps
of slack at SS, 35 endpoints remain, all of them cell-dominated: the encoder sequencer's
step table (+8.7 ps), the command port's input register (+9.8 ps), the segmenter's CRC
(+14.7 ps) and the schedule queue (+17.4 ps). The event and output streams' ready paths
and the bus stations are above +20 ps.

Hold (SG-3). The worst hold at FF is +10.7 ps in both modes (1.3: +9.4 ps), again from a
flop's output to its neighbour's scan input. The final layout has 5,674 hold buffers
(1.3: 9,360), 142 SLVT flops (1.3: 149) and 1,102 LVT flops (1.3: 766; 304 of each are
spare flops), and the rest of the flops are RVT, so the flops stayed RVT except where synthesis or
repair found their own clock-to-output on a failing path.

The standard cells are 7.14% SLVT in the final layout (1.3: 3.32%). The clock report
holds 1.3's means::

    clock report: core_clk SS mean insertion 307.2 ps against 308.9 ps (-1.7, within 10): holds
    clock report: core_clk FF mean insertion 189.8 ps against 191.8 ps (-2.0, within 10): holds
    clock report: apb_clk SS mean insertion 66.4 ps against 66.1 ps (+0.3, within 10): holds
    clock report: apb_clk FF mean insertion 38.9 ps against 38.6 ps (+0.3, within 10): holds

The macro clock pins arrive -6.2 to +58.5 ps against the registers' mean at SS (1.3: -1.3
to +70.6 ps). The latest are register file 4's read and write clocks (+58.5 and +58.1 ps),
whose gates stand 48.6 um from their leaf buffer's driver and are fed through a clock
repeater; the banks lie within -6.2 and +26.1 ps. No macro path is near failing, so
choosing each macro gate's feed by arrival was not needed. The bus
stages of the page store at SS (``make stage-slack``) have +24.5 ps (capture to decode)
to +365.5 ps (bank to capture) of slack, with the head-to-mouth stage at +40.7 ps.

Steps not taken
---------------

The plan's retiming, bus station and clock-tree steps are taken only where the baseline
or a run shows a class that cells cannot close. After a01 no class fails, so none was
taken: the RTL, the bus stations and the tree's structure are 1.3's. Power at 1.25 GHz
was not measured in a01; run f12 measured 99.1 mW at 1.25 GHz (run record of f12).
