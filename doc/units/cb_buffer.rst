Code-block buffer (cb_buffer)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code-block buffer holds the systematic columns of two code blocks between the
segmenter and the encoder. It is 64 rows of 384 bits in six 64 x 64 register files
(fakeregfile_64x64) side by side, each behind the wrapper ``rf_64x64``: register file i
holds row bits 64i + 63 to 64i, and all six share the read and the write address. Half h
is rows 32h to 32h + 31, and column j of a code block sits in row 32h + j as the Z_c bits
c_(jZ_c) to c_(jZ_c + Z_c - 1) in row bits Z_c - 1 to 0, upper bits and fillers zero.
The segmenter fills one half while the encoder reads the other, and the rate matcher
releases a half when it has sent the code block's last bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - clk
     - 1
     - in
     - core clock, to the read and write clocks of every register file
   * - cbw_valid, cbw_addr, cbw_data
     - 1, 6, 384
     - in
     - write of one row a cycle from the segmenter's output register; the write mask is
       all ones
   * - cbr_valid, cbr_addr
     - 1, 6
     - in
     - read from the encoder's address register
   * - cbr_data
     - 384
     - out
     - row read, from the cycle after cbr_valid until the next read

The read takes one cycle: the register files sample the address at the edge that ends the
cycle of cbr_valid, and cbr_data holds the row from then until the next read, also while
cbr_valid is low. The encoder relies on that hold when its pipeline stops. A read and a
write of the same row in one cycle return the row as it was before the write; the halves
keep this from happening in operation. There is no reset: rows hold what was last
written.

The project's behavioural model of the macro, ``rtl/models/fakeregfile_64x64.sv``, has the
macro's ports (rdata_out, raddr_in, ren_in, rclk, waddr_in, wdata_in, wmask_in, wen_in,
wclk). A write replaces the bits under the mask, and the read output changes only on a
read. The model is used in simulation only; synthesis takes the macro from its Liberty
view, whose timing is typical only, so the read access of 218 ps and the 50 ps setup of
the inputs are estimates. The encoder's unit testbench exercises the buffer with the model
(see the encoder's section).
