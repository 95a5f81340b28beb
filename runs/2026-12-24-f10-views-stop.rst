Run f10: make signoff of 1.4, stopped at the views
==================================================

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8`` in a clean clone of
0f94f3f, beside the folder that holds the lock, with an empty build folder. The layout
repeated a01's exactly (synthesized netlist, final DEF and SPEF equal byte for byte), and
the run stopped after 740 s in the typical view, before the sign-off command ran::

    views: slow, 16896 clock pins, worst slew 89.8 ps, 8 over 60 ps
    views: typical, 16896 clock pins, worst slew 65.8 ps, 2 over 60 ps
    Error: views.tcl, 43 views: 2 clock pins over 60 ps at the typical corner

The views stage holds every clock pin to 60 ps at TT, clock gates' inputs included, while
a01's partial sign-off had read 35.3 ps at the registers and macro pins. The two pins are
the clock inputs of the gates of banks 8 and 9. Timed at TT on f10's final database, each
macro gate's feed net and its driver:

::

    u_pstore.gen_bank[8].u_bank.u_gate.u_icg   slew 65.8  driver clkbuf_7_17__f_clk BUFx4_ASAP7_75t_L  loads 5
    u_pstore.gen_bank[9].u_bank.u_gate.u_icg   slew 65.1  driver clkbuf_7_17__f_clk BUFx4_ASAP7_75t_L  loads 5
    u_pstore.gen_bank[7].u_bank.u_gate.u_icg   slew 55.5  driver clkbuf_7_22__f_clk BUFx4_ASAP7_75t_L  loads 5
    u_cbbuf.g_slice[3].u_rf.u_read_gate.u_icg  slew 52.4  driver clkbuf_7_23__f_clk BUFx4_ASAP7_75t_L  loads 6
    u_pstore.gen_bank[5].u_bank.u_gate.u_icg   slew 28.0  driver clkbuf_7_20__f_clk BUFx12f_ASAP7_75t_L loads 6

Every feed over 45 ps is driven by a BUFx4, and every one under 34 ps by a BUFx12f. The tree
builder sizes each buffer for the sinks that it sees, and the macro gates join the net
above a leaf only after the build, each pair of gates with about 40 um of wire, so a
driver sized for three leaf buffers carries two ICGx8DC clock inputs besides. The slew at
the leaf buffers' outputs on that net was 16 ps, so only the gates' own inputs were over.
In 1.3 the same structure passed with the feeds that its tree happened to have.

Fix (flow/cts.tcl): after the gates are joined, the driver of every feed net is raised to
at least BUFx12f (setting ``macro_feed_floor``). A stronger driver moves its sinks earlier
by a few picoseconds, which the clock trim stage takes into the mean. The run after the
fix is a02, and the clean run that follows it f11.
