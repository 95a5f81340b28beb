Metal-only change
=================

A metal-only change alters the block's function by connecting spare cells of release 1.1
to the function's nets and routing those nets again, with every base layer, every cell's
place and the fill left as they are. It is made on the signed-off 1.1 routed database and
on nothing else, so 1.1 is signed off in full, with its spares, before a change is made on
it. No change has been made yet. This document is the procedure for the first one.

Inputs
------

* The RTL change as a patch in eco/, which make applies to a copy of the frozen RTL. The
  frozen RTL and the 1.1 flow scripts stay as they are, so make still rebuilds the 1.1
  database first.
* The 1.1 routed database (build/final/belay_harq.odb, with its DEF) built by make from
  the 1.1 commit.
* The worst setup slack of each band region in both modes, from the 1.1 run record. A
  change is planned on paths with room for one or two more x1 LVT stages (about 50 to
  65 ps each at SS, plus the wire to the group).

Stages
------

Each stage is a script under eco/ with a database of its own, and make runs them in order
after the 1.1 final stage.

#. **Patch.** Synthesize the patched RTL and compare it with the frozen netlist. Register
   names match, gate and net names do not, so the change is read as the changed
   registers' fan-in cones. Write the cones as a short list of gates and flops.
#. **Choose spares.** Map each gate of the cones to a spare of the same or a dual function
   (NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2, INV), each new register to a spare SDFHx1 of
   its clock domain (grid groups are on clk, the APB group on pclk), and each net longer
   than about 60 um to a spare BUFx4 on the way. Spares are found by query, never by a
   list: an instance whose name starts with ``spare_``, whose every input is on its own
   group's tie net and whose output drives nothing (a flop: whose D is still tied), taken
   in order of Manhattan distance from the pins that it will join. A grid group serves
   anything within 30 um of its centre.
#. **Connect.** On a copy of the routed database, take each chosen input off its tie net
   and onto its function net, and join each output to its loads. A spare flop keeps its
   clock, scan enable and scan input, so the clock tree and the chain order stay; its D
   takes the new next-state net and its QN, which also drives the next scan input, takes
   the new loads. A tie cell left with no load keeps its place.
#. **Route.** Start incremental global routing, destroy the wires of every net whose pins
   changed, end incremental global routing, and run detailed routing. No cell is placed,
   moved, resized or removed, and no repair runs, because any of them would touch the base
   layers. The router may move neighbouring wires, and that is allowed: only the base
   layers are frozen.
#. **Close.** Extract, time both modes at SS and FF, and run the electrical checks. A path
   that misses takes a nearer group or a spare BUFx4, and the stage is run again from
   Connect.

Sign-off
--------

The change has its own sign-off configuration, signoff/belay_harq_<change>.toml, which
includes the same locked limits under its own name, lists its own goals, and points
[files] at the change's netlist, DEF and GDS. Its [frozen] table starts at the 1.1 routed
database and keeps what a metal-only change may not touch:

.. code-block:: toml

   [frozen]
   start = "build/final/belay_harq.def"
   keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
   except = ["spare_03_01_nand2_0", "spare_03_01_sdfh_2"]
   reason = "the spares that the change connects; their places and masters are those of 1.1"

The except list names exactly the spares that the change uses, by instance name, and
nothing broader. Every other check of sign-off runs as for 1.1, including equivalence of
the changed netlist with the resynthesized RTL and gate-level simulation with the patched
testbench. The placed-design check reports a used spare's inputs as untied and its output
as connected, so the change must give that check the same list of used spares. That
option is not written yet, since no change exists.
