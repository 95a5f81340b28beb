LDPC encoder (ldpc_enc)
~~~~~~~~~~~~~~~~~~~~~~~

The encoder computes the parity of one code block at a time (TS 38.212, section 5.3.2)
and sends the coded columns to the rate matcher in circular order from the column that
holds k0. It reads the systematic columns from the code-block buffer, one 384-bit row a
cycle, and feeds E circulant engines (parameter ``ENGINES``, 1 to 3). Each engine holds
one parity row in a 384-bit accumulator and adds, each cycle, the cyclic shift of one
operand block within Z_c bits. The four core-parity blocks are kept in a core-parity
register of four 384-bit slots, and systematic columns 0 and 1 in two cache registers.
Extension parity rows are computed E at a time in groups of consecutive rows and leave
from the accumulators.

The work is laid down in step programs that ``model/gen_basegraph.py`` generates from the
base graphs into ``rtl/ldpc_bg_pkg.sv``. A step names the buffer column that it reads, if
any, and for each engine the operand, the index of the shift coefficient, the row flags
and an optional write into a core-parity slot. The sequencer fetches the steps, issues
them into the engine pipeline, and interleaves the reads that send systematic columns.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``ldpc_enc``
     - cache registers, core-parity register, codeword register, lifting-size mask,
       engines
   * - ``ldpc_seq``
     - descriptor, dividers, step fetch and queue, issue, sender, pipeline control
   * - ``ldpc_bg_rom``
     - step table, with each op's shift coefficient for the block's set index
   * - ``ldpc_engine``
     - shift amount V mod Z_c, operand register, shifter, accumulator
   * - ``ldpc_shifter``
     - rotation within Z_c bits of a 384-bit word
   * - ``ldpc_bg_pkg``
     - generated: base-graph entries, core-parity slots, step programs

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - clk, rst_n, test_en
     - 1
     - in
     - core clock, synchronized core reset, clock-gate test enable
   * - cb_valid, cb_desc, cb_ready
     - 1, cb_desc_t, 1
     - in, in, out
     - code-block descriptor from the segmenter; taken when both valid and ready are
       high
   * - cbr_valid, cbr_addr
     - 1, 6
     - out
     - buffer read of row {half, column}
   * - cbr_data
     - 384
     - in
     - row read, in the cycle after cbr_valid
   * - cw_valid, cw_data, cw_col, cw_first, cw_desc
     - 1, 384, 7, 1, cb_desc_t
     - out
     - coded column from the codeword register; cw_first marks the first column of a
       code block and cw_desc holds the block's descriptor while it is encoded
   * - cw_ready
     - 1
     - in
     - the rate matcher takes the column
   * - cb_done
     - 1
     - in
     - the handshake of the last column that the rate matcher needs

Systematic columns are sent as the buffer row was read. Core-parity and extension
columns carry the Z_c-bit block in bits Z_c - 1 to 0 with the upper bits zero.

Step programs
^^^^^^^^^^^^^

Every program starts with the core program and continues with the extension groups, group
g computing rows 4 + gE + e on engine e. Programs exist for E = 1, 2 and 3 and both base
graphs. Their lengths in steps follow.

.. list-table::
   :header-rows: 1

   * - E
     - Base graph
     - Core program
     - Extension groups
     - All steps
   * - 1
     - 1 / 2
     - 81 / 41
     - 42 / 38
     - 279 / 164
   * - 2
     - 1 / 2
     - 53 / 29
     - 21 / 19
     - 185 / 97
   * - 3
     - 1 / 2
     - 50 / 29
     - 14 / 13
     - 175 / 79

The core program runs ceil(4/E) passes over the systematic columns. A pass gives each
engine one core row and reads the columns that its rows use. The first pass also reads
columns 0 and 1 and captures them into the cache registers, and later passes take them
from there. The last op of each core row writes the lambda sum of row i into slot i.

The core parity then follows from the lambda sums by the double-diagonal structure of the
graph. Summing the four core rows leaves one shifted copy of p0, P^V p0, where V is the
shift of the entry in row 1 of base graph 1 or row 2 of base graph 2; the other core
entries cancel in pairs. So p0 is the sum of the four lambdas, each taken with the
inverse shift, which the generator adds to the shift table as the largest lifting size of
the set minus V. Each other parity block comes from a row where it is the only unknown,
and is written into that row's slot once no step reads the row's lambda any more. The
slots then hold p0 to p3 as the table below gives.

.. list-table::
   :header-rows: 1

   * - Base graph
     - Slot of p0, p1, p2, p3
     - Solution
   * - 1
     - 1, 0, 2, 3
     - p1 = lambda0 + P^a p0, p3 = lambda3 + P^a p0, p2 = lambda2 + p3
   * - 2
     - 2, 0, 1, 3
     - p1 = lambda0 + P^a p0, p2 = lambda1 + p1, p3 = lambda3 + P^a p0

The solution runs on the engines that the last pass leaves free, and a job starts as soon
as one of its operands is readable, so the partial sums of p0 start during the last pass
where E = 3. The core program ends at least three steps after its last write, so that an
extension group may read the slots from its first step.

An extension group reads the union of its rows' buffer columns once, the columns of engine
0's row first and those of the higher engines' rows last. Cached columns and core-parity
slots fill each engine's idle steps, the earliest ones on engine 0 and the latest ones on
the others, so that the rows finish in the order in which they are sent.

For the sustained workload the generator also chooses the read order inside each core
pass. It moves a column that the sender would read on a slot of its own to the step that
reads it for the engines, so that one read serves both, as long as the block takes no
more cycles. This changes no result, only the order of independent reads.

Pipeline
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle of a step issued in cycle t
     - Work
   * - fetch
     - before t
     - step table into the table register, then a queue of two entries; the issue
       stage reads the table register while the queue is empty
   * - issue (I)
     - t
     - choice of a step or a systematic send; V >> j and V mod 2^j of each op's shift
   * - A
     - t + 1
     - buffer address presented; (V >> j) mod the set's odd factor
   * - B
     - t + 2
     - read data on cbr_data; operand registers, cache capture, codeword register for
       a systematic send; shift amounts s = V mod Z_c and Z_c - s, eight copies each
   * - C
     - t + 3
     - rotation into the rotated register
   * - D
     - t + 4
     - accumulate, slot write, row finished

With Z_c = a 2^j, the shift amount is V mod Z_c = ((V >> j) mod a) << j | V mod 2^j,
split over stages I, A and B. The shifter computes (x >> s) | ((x << (Z_c - s)) & m),
with m the mask of the Z_c low bits, loaded the cycle after the descriptor is taken.
Operands above bit Z_c - 1 are zero, so only the wrapped part needs the mask. Each eighth
of the shifter takes its selects from its own copy of the shift amounts.

A slot written at stage D of step t is an operand of steps t + 3 and later. The
generator keeps that distance in every program, and the hold described below stops all
stages together, so the distance never shrinks.

Sending
^^^^^^^

The sender keeps the next column to send. It starts at c0 = 2 + k0/Z_c, runs up to the
last column that holds d-bit N_cb - 1, c_last = 2 + (N_cb - 1)/Z_c, wraps to column 2 and
goes on until cb_done. Two serial dividers give c0 and c_last, one quotient bit a cycle,
in seven cycles. When k0 is zero the sender starts at once, and it may pass a column only
while the column lies below the quotient bits known so far.

.. list-table::
   :header-rows: 1

   * - Next column
     - Source
     - Condition
   * - systematic, 2 to K_b - 1
     - buffer read of its own, or the read of the step at the head of the queue when
       that step reads the same column
     - the codeword register is free in this cycle, no send is in flight, no hold
   * - core parity, K_b to K_b + 3
     - its slot of the core-parity register
     - the core program has passed stage D
   * - extension, K_b + 4 on
     - the accumulator of engine (row - 4) mod E
     - the row is finished and waits in the accumulator

A systematic send is issued when the codeword register is empty or is taken in that
cycle, and it loads the register at stage B, two cycles later. At Z_c = 384 the rate
matcher takes a column every three cycles, which the sends match. A parity column loads
the codeword register in the cycle that its source is ready and the register is free.
The data selects of the codeword register come from registers, and only the load enable
depends on cw_ready.

The engines work on groups in sending order: the group of the first extension column to
send, then the next ones up to the group of c_last, then group 0 of the next lap. Each
group's rows carry a keep flag. A row before c0 in the first lap or past c_last is
computed but never waits in its accumulator. A group that is needed again after a wrap is
computed again.

State
^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Function
   * - running
     - 0
     - a code block is taken; cb_ready is its inverse
   * - div_done, group_ready
     - 0
     - the dividers are done; the first and last groups are registered a cycle later
   * - fetch_on, rom_valid, fifo_count
     - 0
     - step fetch and queue
   * - a_valid to d_valid
     - 0
     - pipeline tokens
   * - send_valid, inflight
     - 0
     - the next column is known; a systematic send is between issue and stage B
   * - busy
     - 0
     - one bit an engine: a finished row waits in the accumulator
   * - parity_ok
     - 0
     - the core-parity slots hold p0 to p3
   * - hold
     - 0
     - the pipeline stops in this cycle
   * - cw_valid
     - 0
     - the codeword register holds a column
   * - sender_lap, engine_lap
     - cleared when a descriptor is taken
     - lap of the sender and of the last group issued, one bit each

The descriptor is taken when running is low. cb_done ends the code block at the edge that
follows: every valid bit, the busy bits, parity_ok and the codeword register's valid bit
clear, and cb_ready rises in the next cycle. The unit then takes the next descriptor.

Hazards
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the first op of a row reaches stage D while its engine's accumulator holds a row
       that waits to be sent
     - every stage holds, and no buffer read is made, so the data at cbr_data waits
       for stage B. The sender releases the accumulator, and the pipeline moves the next
       cycle. The hold is computed a cycle ahead from the next state of stage D and the
       busy bits, so that it comes from a register
   * - a hold while the sender needs a buffer read
     - cannot occur. A group may start while rows wait in the accumulators only when
       the sender is on a parity column in the lap of the group before it. The waiting
       rows then lie ahead of the sender with no systematic column between, and leave
       from registers, so every hold ends. Otherwise a group starts only when no row
       waits and no group is in the pipeline
   * - a send and a step want the buffer read port in one cycle
     - the send takes it; the step follows the next cycle, unless it reads the same
       column, when one read serves both
   * - a slot read and its write
     - a read three steps or more after the write sees the new value; a write is placed
       after every read of the old value
   * - cached columns
     - captured at stage B of the first pass's reads, read from the next step on
   * - the sender reaches a column before the dividers are done
     - it goes on only while the column lies below the quotient bits of c_last known so
       far, and the core program waits at its last step for the first and last groups
   * - cb_done while steps, sends or rows are in flight
     - all are dropped; the next block starts from an empty pipeline
   * - reads of the buffer
     - only the half of the block being encoded is read; the rate matcher releases the
       half, and the encoder never writes the buffer

Cycles per code block
^^^^^^^^^^^^^^^^^^^^^

The generator derives the cycles per code block from a cycle model of this unit that
follows its registers one for one. The figures below are for full base-graph-1 code
blocks at Z_c = 384 in a stream, from one descriptor taken to the next, with the
segmenter always ready and a rate matcher stand-in that takes a column every three cycles
(128 bits a cycle) from the first column on. The whole codeword is one lap of 66
columns, and RV0 at rate 1/2 is E_r = 16,896, 44 columns.

=========  ==============  =============  ==========
Engines E  Whole codeword  RV0, rate 1/2  320/E + 40
=========  ==============  =============  ==========
1          348             242            360.0
2          218             151            200.0
3          217             151            146.7
=========  ==============  =============  ==========

E = 1 and E = 2 lie within 320/E + 40. E = 3 does not: an extension group of three
consecutive rows reads up to 15 columns of base graph 1, so three engines compute
extension rows hardly faster than two, and the parity columns 22 to 25 wait for a core
program that is only three steps shorter. At E = 2 the block takes 151 cycles: the first
column is offered in cycle 5 after the descriptor, the core parity is complete at the end
of cycle 64, the last column is taken in cycle 150, and the pipeline holds for 4 cycles.
With the output as the only bound the block would take 135 cycles.

The rate matcher of the design takes its first column three cycles after the first one
is offered. The same model with that setup gives 246, 155 and 155 cycles at E = 1, 2
and 3 for the sustained workload, which is what the top-level testbench can expect.

Size and timing
^^^^^^^^^^^^^^^

The unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C, RVT and LVT cells)
with an 888.8 ps clock and 27 ps setup uncertainty. The ports carry 100 ps of input delay
from the segmenter and on cw_ready, 250 ps on cb_done, 280 ps on cbr_data after the
register file's access, and 150 to 200 ps of output delay. Figures are the synthesis's
own estimate of the layout.

.. list-table::
   :header-rows: 1

   * - E
     - Cells
     - Flip-flops
     - Period 888.8 ps
     - Latest path
   * - 1
     - 25,428
     - 4,769
     - met
     - shift amount to rotated register
   * - 2
     - 38,596
     - 6,163
     - met
     - set index to step table register
   * - 3
     - 50,928
     - 7,556
     - met
     - shift amount to rotated register

Each engine adds 12,000 to 13,000 cells: two 384-bit barrel shifters of nine levels, the
operand select, and the operand, rotated and accumulator registers. The step table,
synthesized alone for area, is 4,000 to 4,400 cells. At E = 1 and E = 2 the unit also
meets an 800 ps clock with about the same cell count, so every stage keeps about 10% of
the period for wires. At E = 3 the synthesis met 888.8 ps with 1 ps to spare, and earlier
runs of nearly the same RTL missed it by 44 to 126 ps in the shift stage and the fetch,
so E = 3 has no margin. Clock gates sit on the operand, rotated and accumulator registers of
each engine, the two cache registers, the four slots, the codeword register and the
mask: 8 + 3E in all.

Verification
^^^^^^^^^^^^

``tb/units/ldpc_enc_tb.sv`` (file list ``tb/units/ldpc_enc_tb.f``) runs the encoder with
the code-block buffer and its register-file model, between a segmenter stand-in that
fills the free half and offers the descriptor, and a rate-matcher stand-in that takes
columns at one a cycle, one every two or three cycles, or at random, counts the bits that
bit selection takes from each column, and pulses cb_done at E_r. Every column sent is
checked against the reference encoder of ``model/harq_model.py``, with its column number,
first flag and descriptor. ``tb/units/ldpc_enc_vectors.py`` writes the vectors into
``tests/cases/ldpc/``: 26 chosen code blocks and 16 random ones, base graphs 1 and 2,
Z_c = 2, 4, 5, 7, 9, 11, 13, 15, 26, 36, 64, 120, 144, 208, 288, 320, 352 and 384 and
every set index, fillers, all four RVs, limited N_cb with the wrap inside a column,
repetition past N_cb and stops inside a lap. The sustained workload runs four blocks
back to back, and the bench fails unless the cycles from the third descriptor to the
fourth equal the derived count. The bench takes the parameter ``ENGINES`` and reads its
vectors from ``tests/cases/ldpc`` unless ``+vectors=DIR`` names another folder.

The bench passed at E = 1, 2 and 3 with four vector seeds, in the simulator and in
Verilator, and measured 242, 151 and 151 cycles per code block, equal to the derived
counts. It does not reset the unit in the middle of a block; the top-level testbench
covers resets.
