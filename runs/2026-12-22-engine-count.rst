Engine count from the first synthesis
=====================================

The plan starts the encoder at E = 2 and lets the first synthesis set E in 1 to 3, to the
value that brings the cell count nearest 50,000 among those whose derived cycle count is
within 320/E + 40.

Derived count (base-graph generator, full base-graph-1 code block at Zc = 384, the
encoder's own schedule, rate matcher taking a column every 3 cycles):

.. list-table::
   :header-rows: 1

   * - E
     - Whole codeword
     - RV0, rate 1/2
     - 320/E + 40
     - Within
   * - 1
     - 348
     - 242
     - 360.0
     - yes
   * - 2
     - 218
     - 151
     - 200.0
     - yes
   * - 3
     - 217
     - 151
     - 146.7
     - no

Synthesis of the whole block at SS (tools/synth.tcl, RVT, LVT and SLVT, 888.8 ps), with
every unit but the control group, which had not landed yet:

.. list-table::
   :header-rows: 1

   * - E
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated slack (ps)
   * - 2
     - 68,519
     - 13,621
     - 51,553.6
     - +3
   * - 1
     - 57,553
     - 12,366
     - 49,938.1
     - +1

The encoder alone counts 25,428 cells at E = 1, 38,596 at E = 2 and 50,928 at E = 3. The
control group adds cells to either figure, so E = 1 is nearest 50,000, and its derived count
(348 cycles for the whole codeword, 242 at RV0 and rate 1/2) is within the 360-cycle bound.
E is set to 1.

The same E = 1 netlist, with a stand-in for the control group, went through floorplan,
scan swap, power grid and global placement: core 399.2 x 265.7 um, 12,356 flops swapped,
16 chains, worst setup slack +25.7 ps and hold +30.1 ps at placement. Those figures lack
the control group and its two SRAMs, and rest on the typical-only SRAM views, so they are
estimates.
