Segmenter (segmenter)
~~~~~~~~~~~~~~~~~~~~~

The segmenter turns a granted transmit job into code blocks in the code-block buffer. It
computes the segmentation of TS 38.212 section 5.2.2 and the rate-matching lengths of
section 5.4.2.1 once per job, reads the block's rows from the page store in stream order
along the block's page chain, and writes each code block as K_b systematic columns of
Z_c bits, with CRC24B (section 5.1) and the filler bits in place. Each code block is then
handed to the encoder with its descriptor. Two code blocks can be in the buffer at once,
one a half.

The unit has five parts:

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``seg_params``
     - job parameters and the per-code-block sequence (C, K', Z_c, N_cb, k0, E_r), with
       the serial divider ``seg_divider``
   * - ``seg_reader``
     - page chain, link lookups and the read address register
   * - ``segmenter``
     - row queue, column sequence, buffer halves, hand-off, events
   * - ``seg_crc24b``
     - CRC24B over the store rows, with the trailing-zero correction
   * - ``seg_funnel``
     - one column from two store rows, with the CRC inserted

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
   * - job_valid, job, job_ready
     - 1, job_t, 1
     - in, in, out
     - encode job from the scheduler
   * - lk_valid, lk_page, lk_ready
     - 1, 8, 1
     - out, out, in
     - link lookup of the page that follows lk_page
   * - lk_resp_valid, lk_next
     - 1, 8
     - in
     - lookup answer, at least one cycle after the lookup's handshake
   * - rd_valid, rd_addr
     - 1, 11
     - out
     - page store read, {page, row}, from the address register
   * - rd_data_valid, rd_data, rd_uncorrectable, rd_bad_bank
     - 1, 384, 1, 4
     - in
     - row read back, taken into slot 3 at the edge that ends its valid cycle
   * - cbw_valid, cbw_addr, cbw_data
     - 1, 6, 384
     - out
     - code-block buffer write, from the output register
   * - cb_valid, cb_desc, cb_ready
     - 1, cb_desc_t, 1
     - out, out, in
     - code block hand-off to the encoder
   * - half_free
     - 2
     - in
     - pulse per buffer half, from the rate matcher
   * - ev_valid, ev_data, ev_ready
     - 1, 32, 1
     - out, out, in
     - ECC uncorrectable events

Job parameters
^^^^^^^^^^^^^^

A job is taken when ``job_ready`` is high, which it is from reset until the job is taken
and again from the cycle after the last row of the job has come back from the store. The
next job is therefore prepared while the last code block of the job before it is still
being written, and several jobs can be in the encode chain at once. ``seg_params``
copies the job fields in every idle cycle, so the job handshake itself only moves its
state.

The parameters are computed in sequence with one radix-4 restoring divider (two quotient
bits a cycle, 15-bit divisor) and a serial multiplier (two multiplier bits a cycle), both
shared by every step. With a = N_L Q_m:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - B = A + L, K_b, a
     - B is the TBS plus 16 or 24, and K_b is 22 for base graph 1 and 10, 9, 8 or 6 for
       base graph 2 by B above 640, 560 and 192
   * - B / (K_cb - 24)
     - C is 1 when B <= K_cb (8448 or 3840), else the quotient rounded up
   * - (B + 24 C) / C
     - K', of which K' - L_cb is payload, with L_cb 24 when C > 1
   * - (K' + K_b - 1) / K_b
     - the smallest Z_c of Table 5.3.2-1 at or above the quotient, by one compare a
       lifting size, and its set index
   * - (K' - L_cb) / 384
     - whole rows and rest of a code block's payload
   * - K, N, N_cb
     - K = 22 Z_c or 10 Z_c, N = 66 Z_c or 50 Z_c, N_cb = min(N, N_ref) when N_ref is not 0
   * - x N_cb / N, then times Z_c
     - k0 of Table 5.4.2.1-2, x = 0, 17, 33, 56 (base graph 1) or 0, 13, 25, 43
   * - a C, then G / (a C), then a times the quotient
     - Q and R with G = Q a C + R, and E_low = a Q

Each division runs only as many quotient digits as its result can have (5, 7, 5, 3, 3 and
10), and a multiplication stops when the rest of its multiplier is zero. The first code
block's parameters are ready 63 to 71 cycles after the job is taken. Code block r then
gets E_r = E_low while R < a (C - r), and E_low + a otherwise. This is the rule of
section 5.4.2.1 (r <= C - mod(G', C) - 1 with G' = G / (N_L Q_m)) without a second
division, because mod(G', C) = floor(R / a) and floor(R / a) < C - r exactly when
R < a (C - r). a (C - r) is kept in a register and lowered by a at every code block. A G
that is not a multiple of N_L Q_m is taken as if G' were floor(G / (N_L Q_m)).

K' is taken as the quotient of B' by C. A TBS for which B' is not a multiple of C, which
TS 38.214 never gives, produces unspecified output. A code block with E_r = 0, which a G
below C N_L Q_m gives, is handed over like any other.

Store reads
^^^^^^^^^^^

Code block r covers stream bits r (K' - L_cb) up to (r + 1) (K' - L_cb) - 1. The segmenter
keeps the start of the next code block as a row offset, so each code block knows the row
offset where it starts and ends and how many rows it spans, with no division.

``seg_reader`` follows the chain from the job's first page. Each read takes the next row
of the stream, so its address is the row after the last one read, or row 0 of the next
page after row 7. On entering a page it looks up the page that follows, unless the page
is the block's last, so the lookup has eight rows' time to return. The unit testbench,
with answers up to 12 cycles after the lookup, measured no cycle in which a read waited
for one. One lookup is open at a time.

A read is issued when the code block still has rows to read, fewer than four rows are
between the address register and slot 0 (counted by ``held``), the read address is
known, no ECC event waits, and no read was issued in the cycle before. Rows come back in
order five cycles after the address register changes (six is also handled, because the
capture follows ``rd_data_valid``) and are taken into slot 3 of the row queue at that
edge, with ``rd_uncorrectable`` and ``rd_bad_bank``.

Every row of a block is read once per job. The row that holds the end of one code block
and the start of the next is kept in slot 0 for the next code block instead of being read
again, so the store's error counters and the events see each row once.

Row queue and columns
^^^^^^^^^^^^^^^^^^^^^

The row queue has four 384-bit slots. A row lands in slot 3, stays there while the CRC
reads it, and then moves down one slot a cycle into any slot that is empty or being
emptied in the same cycle. Slots 0 and 1 are the window of the funnel.

Column j of a code block holds stream bits S + j Z_c onward, where S is the code block's
start. The segmenter keeps the window offset of the column (0 to 383) and the number of
payload bits left from the column (K' - L_cb - j Z_c). A column takes min(Z_c, payload
left) payload bits. ``seg_funnel`` shifts the 768-bit window right by the offset (nine
mux levels), keeps the payload bits, inserts the CRC where the column holds part of it,
and the result goes to the buffer output register. Filler positions and bits Z_c to 383
are zero. When the next column starts in the next row, slot 0 is released, except for the
code block's last row.

A column is written when:

* it holds payload, its first row is in slot 0, and the row after it is in slot 1 unless
  slot 0 holds the code block's last row,
* it holds CRC bits, the CRC is complete,
* and the code block is running in a half it owns.

Columns after the payload and the CRC need neither. The buffer write carries
{half, j} as its address, and columns are written in order, one a cycle at most.

CRC24B
^^^^^^

The CRC is computed on the store rows, not on the columns, because the rows have a fixed
width. It starts from zero at every code block and takes every row of the code block in
two halves of 192 bits, one a cycle, with the bits before the code block's start zeroed
in the first row and the bits from its end zeroed in the last. Leading zeros leave a
zero-started CRC unchanged. The t = 384 - (end offset) trailing zeros of the last row
(none when the code block ends on a row boundary) multiply the remainder by x^t mod g, so
the remainder is then multiplied by x^(-t) mod g, by constant matrices for x^(-64),
x^(-8) and x^(-1) applied one a cycle, at most 5 + 7 + 7 = 19 cycles for t = 383. Three
matrices of 24 by 24 bits were preferred to one matrix for every binary digit of t, which
would take 9 cycles and three times as many matrices.

The CRC takes the row shared with the next code block twice more, as passes 2 and 3 into
a second state with the bits before the next code block's start zeroed, and that state
starts the next code block's CRC. This relies on every code block of a segmented block
spanning more than one row, which holds because C > 1 gives more than 1,900 payload bits
a code block.

The CRC bits p_0 to p_23 follow the payload as code-block bits K' - 24 to K' - 1. The
column that holds p_0, and the next one when the CRC crosses a column boundary, wait for
the CRC, and the other columns do not.

Code block sequence
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Action
   * - CB_IDLE
     - the next code block's parameters are ready and the next half is free
     - copies the code block's descriptor and counters, marks the half busy, starts the
       CRC
   * - CB_RUN
     - the last of the K_b columns is written
     - reads rows and writes columns
   * - CB_FINISH
     - the hand-off register is free or being emptied
     - loads ``cb_desc``, raises ``cb_valid``, and keeps the shared row in slot 0 or
       empties the queue

Halves alternate from half 0 after reset. A half is busy from the code block's start
until ``half_free`` for it, which the rate matcher sends after the code block's last
beat. ``cb_valid`` rises in the cycle after the last buffer write is presented, so the
encoder cannot read a row in the cycle it is written. The next code block starts while
the hand-off waits, provided its half is free.

Pipeline and rate
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - job taken to first code block parameters
     - 63 to 71
   * - read address register to slot 3
     - 5 (the store's read latency)
   * - CRC of a row in slot 3
     - 2, or 4 for a shared row
   * - slot 3 to slot 0
     - 1 a slot
   * - window to buffer output register
     - 1
   * - last column to ``cb_valid``
     - 2
   * - last row's CRC to CRC complete
     - at most 20

At Z_c = 384 on base graph 1 each column needs a row. With four rows in flight the reads
come three every ten cycles. With the hand-off and the half release immediate, the unit
testbench measured 98.5 cycles per code block over two jobs of three and two code blocks
(``FIGURE seg_cb_cycles``), and 134 for the code block that follows a job's setup.

Events
^^^^^^

A row read with ``rd_uncorrectable`` gives one event, code 5, with the job's process and
detail {bad bank in bits 19:16, row address in bits 10:0}, and its data is used as read.
Events wait in a four-entry queue for ``ev_ready``. No read is issued while an event is
queued or being queued, and at most four rows are in flight, so the queue never
overflows and no event is lost.

Hazards
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a row arrives in the cycle slot 3 empties
     - it lands, because the four-row limit leaves a free slot below whenever slot 3 is
       full
   * - a row arrives in the cycle the row before it finishes its CRC
     - the new row's first-pass bounds are taken with the row index already advanced
   * - ``half_free`` for a half in the cycle a code block waits for it
     - the code block starts in the next cycle
   * - ``cb_ready`` in the cycle a new hand-off is ready
     - the register is reloaded in the same cycle
   * - event queued and taken in the same cycle
     - the count is unchanged
   * - next job taken while the last code block is still being written
     - the code block's fields were copied at its start and the read side is idle, so
       the new parameters and page chain do not reach it
   * - core reset
     - every register with state restarts with no job, both halves free and the queues
       empty, and a job or code block cut by the reset is not resumed

Size and timing
^^^^^^^^^^^^^^^

A trial synthesis of the unit alone at the slow corner (SS, 0.63 V, 100 C, RVT and LVT
cells, 888.8 ps with 27 ps uncertainty, 250 ps on every unit port) gave about 15,400 cells
with 3,140 flip-flops, and met the period by the synthesis's own estimate of the layout.
The funnel is the largest part (about 5,800 cells), then the four row slots and the
output register (1,920 flip-flops), the job parameters (about 2,500 cells) and the CRC
(about 1,800). The deepest paths are the funnel into the output register and the CRC
shift into the same register. The clock gates sit on the four row slots and the buffer
output register.

Verification
^^^^^^^^^^^^

``tb/units/segmenter_tb.sv`` (file list ``tb/units/segmenter_tb.f``) runs the segmenter
with stand-ins of the page store, the link table, the code-block buffer, the encoder's
hand-off and the event queue. Vectors come from ``tb/units/gen_chain_vectors.py``, which
calls the reference model:

.. code-block:: sh

   python3 tb/units/gen_chain_vectors.py --out DIR --seed N
   python3 tb/units/gen_chain_vectors.py --out DIR --throughput

The files are images for ``$readmemh``, one word a line:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - seg_store, seg_ecc, seg_link
     - the 2,048 store rows, per row the uncorrectable flag (bit 4) and bad bank, the
       256 link entries
   * - seg_jobs, seg_info
     - job_t words in order, and per job its first read, code block and event
   * - seg_reads, seg_desc, seg_cols, seg_events
     - the expected read addresses, descriptors, K_b columns of each code block, events
   * - seg_counts
     - jobs, reads, code blocks, events
   * - rm_desc, rm_code, rm_out, rm_needed, rm_counts
     - the rate matcher's descriptors, N / Z_c coded columns of each code block, expected
       beats, columns up to the last one taken, and counts

The simulator then runs top ``segmenter_tb`` with ``+vectors=DIR``, ``+seed=N``,
``+latency=5`` or ``6`` (store read latency), ``+ready=P`` (percent of cycles with
``cb_ready`` and ``ev_ready``), ``+reset_at=N`` (core reset at cycle N, the job of the
next code block then starts again) and ``+throughput``. It ends with ``UNIT PASS`` or
``UNIT FAIL``.

The bench checks every read address against the block's row order, every buffer row of a
code block at its hand-off (all K_b columns written since the half was released), every
descriptor, every event, that no half is written before its release, that no read
follows another in the next cycle, that no lookup opens while one is open, the handshake
rules, and that no control output is unknown after reset. Each run covers C = 1 and
C > 1 on both graphs (up to C = 8), fillers, code blocks that end on a row boundary,
blocks of exactly one and two rows, every RV, N_cb < N, E_r = 0, blocks of up to about
20 pages and uncorrectable rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - seeds 1 to 8, latency 5
     - pass, 50 to 74 code blocks each
   * - seeds 1 to 4, latency 6
     - pass
   * - seed 5, latency 6, ready 10 %
     - pass
   * - resets at cycles 300, 1,500, 3,000 and 5,000 on seeds 1 and 3
     - pass
   * - throughput set
     - pass, 98.5 cycles per code block, no lookup waits
