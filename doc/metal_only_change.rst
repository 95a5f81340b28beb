Metal-only change
=================

A metal-only change alters the block's function by connecting spare cells of release 1.1
to the function's nets and routing those nets again, with every base layer, every cell's
place and the fill left as they are. It is made on the signed-off 1.1 routed database, as
make rebuilds it from the frozen sources, and on nothing else. Release 1.2 is the first
such change, and the stages below are those that it ran (make targets eco1-*). They and
their scripts under eco/ stand in 1.2's released commit, 6a59566; the main line folded the
change into its sources for release 1.3, and a later metal-only change would bring its own
stages on the layout that it changes.

Inputs
------

* The RTL and testbench changes as patches in eco/ (rtl.patch, tb.patch). make copies the
  frozen rtl/ and tb/ to build/eco1/src and applies them there, so rtl/, tb/, the design
  file, the flow and the 1.1 sign-off configuration stay those of 1.1.
* The change's design file (eco/design.json), which points at the patched copy.
* The 1.1 routed database (build/final), rebuilt by make, and the digests of the 1.1
  release's rebuild (eco/base_1.1.sha256).
* The worst setup slack of each band region in both modes, from the 1.1 run record.

Stages
------

Each stage is a script under eco/ with a database or report of its own, and runs again
only when the content of its inputs changes.

#. **Base check** (eco1-base-check). The synthesized netlist, final DEF, final netlist
   and SPEF of the rebuilt base must equal the recorded digests. Any difference stops the
   change, since its net names and places are read off that base.
#. **Patched synthesis.** The patched copy is synthesized with the 1.1 script. The result
   is the reference of equivalence and of the derivation, never an input of the layout.
#. **Derivation** (eco1-derive). The frozen synthesized netlist is compared with the
   patched RTL by equivalence, which must end not equivalent. The registers whose next
   state differs are written out (derive/registers.txt). The terms that each of them
   takes are then read off the register's fan-in cone in the base netlist, and the
   change is written as a short script, eco/netlist_change.tcl, which names those nets.
#. **Feasibility** (eco1-feasibility). On the base with its SPEF, the setup slack at SS and
   the hold slack at FF of every changed register's D pin are reported in both modes. The
   change is then made in memory and timed on placement estimates. An item whose
   expected slack is negative is left out of the release and listed.
#. **Connect** (eco1-connect). The change is made on a copy of the routed base and the
   netlist is written. Spares are found by query: an instance whose name starts with
   ``spare_``, whose every input is on a tie net of its group and whose output drives
   nothing, taken in order of Manhattan distance from the pins that it joins. A spare
   flop keeps its clock, scan enable and scan input, and only its D and QN are rewired.
   The stage writes the used spares with the nets that each joins (used_spares.tsv), the
   touched nets and the scan chains, and stops unless the registers that the change feeds
   are exactly those that the derivation found.
#. **Route** (eco1-route). The same change is made again on the base inside an
   incremental global route, the wires of every touched net are removed, and detailed
   routing routes them. No cell is placed, moved, resized or removed, and no repair
   runs. The stage stops unless it touched the same nets as the connect stage.
#. **Final and timing** (eco1-final, eco1-timing). Extraction, the final database and
   netlist, the DRC check of the router, and timing in both modes at SS, TT and FF, with
   the paths through the change's own nets (named ``eco1_*``) reported apart.
#. **Views.** GDS, LEF, Liberty, SPEF, netlist and SDC are written by the 1.1 rules on
   the change's final database, and checked against the block's own timing.

A hold miss on a new short path takes a pair of spare inverters, joined in the connect
script. A setup miss takes a nearer group or a spare BUFx4 on a long net.

Sign-off
--------

The change has its own sign-off configuration, which includes the same locked limits,
points [files] at the change's netlist, DEF and GDS, and carries the change's own goals
(no cell added, removed, moved or resized). Its [frozen] table starts at the rebuilt
1.1 routed DEF:

.. code-block:: toml

   [frozen]
   start = "$build/final/belay_harq.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

An except list would hold only spares that the change uses, and only where a failure
prints them. Release 1.2 needed none. Every other check runs as for 1.1, equivalence
against the patched RTL's synthesis and gate-level simulation with the patched testbench
included. The placed-design check takes the used spares (--used-spares): a used spare
must have every input on a function net and drive loads from its output, and every other
spare keeps the rules of 1.1. make signoff rebuilds the base, checks its digests, runs the
stages and then the change's sign-off and the project's checks on the changed layout.
make signoff-base runs the 1.1 configuration on the base.

Spare groups of release 2.0
---------------------------

Release 2.0 keeps the group contents, the 29.7 um grid and the 30 um rule on a smaller
core, so it carries 53 groups (1,378 cells, 212 of them flops) against 76 on the core of
1.1 to 1.4. A change on 2.0 starts from 2.0's routed database, and the spare stage's table
(build/spares/spares.tsv) gives each group's grid point and centre. Release 2.0.1 has the
same groups as 2.0 (run f15). The groups of run f18 are these:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Grid row
     - Groups (column_row)
   * - 0
     - 00_00, 02_00 to 06_00, 11_00, 12_00
   * - 1
     - 00_01 to 12_01
   * - 2
     - 00_02 to 12_02
   * - 3 to 8
     - 04_j, 05_j and 06_j, in the corridor round the keep-out
   * - APB
     - spare_apb, beside the APB pins

Columns 07 to 12 of the bank field and 00 to 03 hold banks, and the grid row 0 has no room
under the process and link tables (01_00) and the register files (07_00 to 10_00). The
groups of column 12 stand 1.9 um west of their grid point, which lies just outside the
core.

What the first change taught
----------------------------

* The derivation by equivalence gives the registers, but not the nets that carry each
  term. Those were read off the cones by hand, and one of five was wrong: counter 1's
  next state takes its clear decode into an AO221 and the reset apart, where the other
  counters take a net that is high while the counter is cleared or reset. Sign-off's
  equivalence check found the one differing register of 16,599 on the connected netlist
  in under two minutes, so the connected netlist is proved before it is routed.
* The feasibility stage's placement estimates understated the cost. The trial put the
  change's worst path at +103 ps and the routed change measured +21 ps, because three of
  the nine OAI22 cells came from groups 25 to 35 um away (two a group, and the nearest
  groups had run out) and the estimate of those long nets was far short of the routed
  wire. A change that uses more than the nearest group's cells of one kind should be
  routed in a scratch copy before it is judged.
* Spares are taken scarcest first: the OAI22 nearest the register, then its inverter
  beside it. Taking the inverter first left both cells far from the register.
* The chain query found four chains that start at spare flops, not the two that the
  views check had shown.
* An incremental global route only sees edits made inside its window, so the route stage
  makes the change itself, from the same script as the connect stage, and checks that it
  touched the same nets.
* The project's own equivalence run gave no answer on the netlist with the wrong counter-1
  net, rather than a difference. On the corrected netlist it proved equivalence in about
  a minute.
