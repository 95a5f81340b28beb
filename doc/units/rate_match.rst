Rate matcher (rate_match)
~~~~~~~~~~~~~~~~~~~~~~~~~

The rate matcher performs the bit selection of TS 38.212 section 5.4.2.1 on the coded
columns that the encoder sends, and puts each code block's E_r bits on the output stream
as one packet. It takes a prefix of every column, joins the prefixes in a 640-bit holding
register and sends 128-bit beats through an output register with a skid register behind
it. It needs no copy of the codeword, because the encoder sends the columns in circular
order from the one that holds k0, wraps at the column that holds bit N_cb - 1 and goes on
until the rate matcher has what it needs.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rate_match``
     - descriptor setup, column selection, packet queue, output register and skid,
       releases
   * - ``rm_gearbox``
     - holding register of 640 bits, prefix append and 128-bit beats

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
   * - cw_valid, cw_data, cw_col, cw_first, cw_desc
     - 1, 384, 7, 1, cb_desc_t
     - in
     - coded column, bit i of column c being d_((c-2) Z_c + i)
   * - cw_ready
     - 1
     - out
     - register
   * - cb_done
     - 1
     - out
     - high with the handshake of the code block's last needed column
   * - half_free
     - 2
     - out
     - register, one-cycle pulse per buffer half
   * - out_tdata, out_tkeep, out_tuser, out_tlast, out_tvalid
     - 128, 16, 16, 1, 1
     - out
     - output stream, all from the output register
   * - out_tready
     - 1
     - in
     - goes only to the output, skid and release registers
   * - txd_valid, txd_process, txd_rv
     - 1, 8, 2
     - out
     - registers, end of a transmission

The descriptor comes with the first column (``cw_first``) and must stay unchanged while
``cw_valid`` is high. After ``cb_done`` the encoder sends no further column of that code
block.

Column selection
^^^^^^^^^^^^^^^^

The coded bits d_0 to d_(N-1) hold three regions for one pass of the circular buffer:
data bits up to the first filler d_(K' - 2 Z_c), fillers up to d_(K - 2 Z_c - 1), then
parity up to the cut at N_cb. From each column the rate matcher takes a prefix:

* all Z_c bits of a column wholly in the data or parity region,
* the bits before the first filler or before the cut, in the column that holds it,
* no bits from a column of fillers,
* and never more than the bits of E_r still to send.

Four counters, all measured from the start of the next column, give the choice without
any multiplication or division: the bits to min(K' - 2 Z_c, N_cb) (data), the bits to
N_cb (cut), the bits to K - 2 Z_c (filler), and the bits of E_r still to send. Each falls
by Z_c with every column, and the first three are reloaded from the start of the buffer
after the column that holds bit N_cb - 1. The data and cut counters have a second form,
less Z_c + 1, whose sign marks the column in which their region ends, so the choice of a
column takes only sign tests and multiplexers. The end test compares the bits still to
send with every candidate prefix at once, because ``cb_done`` goes back to the encoder in
the same cycle. In the trial synthesis below, ``cb_done`` settles about 350 ps after the
clock edge, eight cells from the registers.

The counters start three cycles after the descriptor is taken (``RM_SETUP_1`` to
``RM_SETUP_3``), from the first column's position k0. The circular order and the
column numbers are checked by assertions only, since the counters follow the same order.

Holding register
^^^^^^^^^^^^^^^^

A column is taken into the column register at its handshake, with its prefix length. In
the next cycle the gearbox masks the column to that length, shifts it to the fill level
(after this cycle's beat, if any, is removed) and ORs it into the holding register. Bits
at and above the fill level are always zero. The last column of a code block rounds the
fill level up to the next multiple of 128, so the last beat of a packet carries zeros
above E_r and the next packet starts on a beat boundary.

``cw_ready`` is a register. A column handshaken in cycle t is appended in cycle t + 1,
so the decision for cycle t + 1 must allow for the column of cycle t, counted at Z_c, and
cannot count on a beat leaving in cycle t + 1, whose readiness depends on ``out_tready``.
``cw_ready`` is therefore raised when the fill level of cycle t + 1, plus Z_c if a column
is handshaken in cycle t, is at most 256. A column is then appended at a fill level of at
most 256 and ends at most at 256 + 384 = 640 bits, the size of the register. With
``out_tready`` high and columns of 384 bits always offered, the fill level runs 384, 256,
128 and a column is taken every third cycle, one beat leaving in every cycle.

Packets and output
^^^^^^^^^^^^^^^^^^

At the end of the setup the code block's packet is queued with its beat count
(ceil(E_r / 128)), the tkeep of its last beat (the bytes holding at least one selected
bit, all sixteen when E_r is a multiple of 128) and its out_tuser fields. The queue holds
the packet being sent and one more, and a setup waits while it is full. A beat leaves the
holding register when the fill level is at least 128 and the skid register is empty.

The output register and the skid register take ``out_tready`` only at their loads. A beat
goes to the output register when it is empty or being emptied, and to the skid register
when the output holds a beat that is not taken in that cycle. The holding register only
sees whether the skid register is empty, which is a register.

.. list-table:: out_tuser
   :header-rows: 1

   * - Bits
     - Value
   * - 0
     - 1 on the first beat of the first code block of a transmission
   * - 1
     - 1 on every beat of the transmission's last code block
   * - 9:2
     - process
   * - 11:10
     - rv
   * - 15:12
     - 0

In the cycle after the handshake of a packet's last beat, ``half_free`` pulses for the
packet's buffer half, and for the last code block of a transmission ``txd_valid`` pulses
with its process and rv.

A code block with E_r = 0 (a G below C N_L Q_m) takes one column and is sent as one beat
with out_tkeep zero, out_tlast set and zero data, so its half is released and the
transmission still ends with a last beat, as the interface specification states.

Pipeline and rate
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - descriptor registered (at the end of the first column's first offered cycle) to
       ``cw_ready``, so the first column is taken in the fourth cycle of its offer
     - 3
   * - column handshake to column register
     - 1
   * - column register to holding register
     - 1
   * - holding register to output register
     - 1
   * - last beat's handshake to ``half_free`` and ``txd_valid``
     - 1

Inside a packet the output runs at one beat a cycle whenever columns are offered. With
columns always offered and ``out_tready`` always high, the unit testbench measured no
cycle without a beat inside a packet and 134 cycles per code block of 132 beats (base
graph 1, Z_c = 384, RV0, E_r = 16,896). The two cycles between packets are the setup of
the next code block.

Hazards
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a column handshaken in the cycle the holding register appends the one before
     - the ready rule counted it at Z_c, so it fits
   * - ``out_tready`` low
     - the output register holds, the skid register takes the next beat, then the
       holding register stops sending beats and columns stop at its 640 bits
   * - packet queued and sent out in the same cycle
     - the count is unchanged, and a setup that finds the queue full waits a cycle
   * - last column of one code block and the first of the next
     - the next code block's columns are taken only after its setup, and the holding
       register may still hold the previous packet's last beats, which leave first
   * - core reset
     - every register with state restarts empty, a packet cut by the reset is not
       resumed, and the next packet is the first of a transmission

Size and timing
^^^^^^^^^^^^^^^

A trial synthesis of the unit alone at the slow corner (SS, 0.63 V, 100 C, RVT and LVT
cells, 888.8 ps with 27 ps uncertainty, 250 ps on every unit port) gave about 9,500
cells with 1,850 flip-flops, and met the period by the synthesis's own estimate of the
layout. The gearbox is about 6,200 of the cells, and its deepest path runs from the column
register through the prefix mask and the shifter into the holding register. The clock
gates sit on the column register, the holding register and the skid register.

Verification
^^^^^^^^^^^^

``tb/units/rate_match_tb.sv`` (file list ``tb/units/rate_match_tb.f``) runs the rate
matcher behind an encoder stand-in that sends each code block's coded columns in circular
order from k0, with random ``cw_valid`` gaps, random bits in filler positions and above
Z_c, and the reference model's codeword. The vectors come from the same generator as the
segmenter's (``rm_*.hex``). The simulator runs top ``rate_match_tb`` with
``+vectors=DIR``, ``+seed=N``, ``+valid=P`` and ``+ready=P`` (percent of cycles with
``cw_valid`` offered and ``out_tready`` high), ``+reset_at=N`` (core reset at cycle N,
after which the bench goes on with the next transmission) and ``+throughput``. It ends with
``UNIT PASS`` or ``UNIT FAIL``.

The bench checks every beat's data, tkeep, tlast and tuser against the model, that
``cb_done`` comes exactly with the column that completes E_r, the ``half_free`` and
``txd_valid`` pulses and their fields, that no beat is withdrawn or changed before
``out_tready``, that ``out_tvalid`` stays low in reset, and that no control output is
unknown after reset. Each run covers C = 1 and C > 1 on both graphs, fillers, every RV,
N_cb < N with the cut before, inside and after the fillers, repetition (E_r > N_cb),
E_r below one beat, and E_r = 0.

The bench also counts the beats that the columns handed in so far can make. A beat taken
beyond that count is a duplicate, and in a cycle with ``out_tvalid`` low every beat of the
columns taken three or more cycles before must have left, or one is lost, so a fault is
found near the beat where it happens. With ``+zero_data`` every selected bit is zero and
neighbouring beats are equal. ``+resets=N`` asserts the core reset N times, ``+reset_gap``
cycles apart and ``+reset_cycles`` long; ``+reset_mid`` waits for a beat inside a packet and
``+reset_wait=N`` for one held N cycles by a stall. Through each reset ``out_tvalid``,
``cw_ready``, ``half_free`` and ``txd_valid`` stay low; from the first cycle after the
release a column is offered and ``out_tready`` is high, no beat may leave before the new
columns can make one, and the first beat is the next transmission's, with tuser bit 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - seeds 1 to 8
     - pass, 159 to 178 code blocks each
   * - seed 5, valid 20 %, ready 10 %
     - pass
   * - resets at cycles 500, 3,000 and 7,000 on seeds 1 to 3, eight of them inside a
       packet
     - pass
   * - throughput set
     - pass, no idle cycle inside packets, 134 cycles per code block
