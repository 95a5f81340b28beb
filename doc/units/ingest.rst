Ingest port
===========

The ingest port (``ingest_port``) takes transport blocks from the 128-bit ingest stream
and writes them into the page store. It holds the west port register, finds the start of
each packet, decodes the descriptor, asks the control units to admit the block, takes one
page from the free list at the first beat of each page, and writes each payload beat as
one lane group of a row. The transport-block CRC is checked on the way by ``tb_crc``.
When the last write has retired and the CRC result is known, the port reports the block's
end. Oversize and malformed packets are dropped with one event each.

Ports to the other units
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - core_ready
     - in
     - the core has cleared its tables. ingest_tready stays low until then
   * - adm_valid, adm_desc, adm_ready
     - out, out, in
     - admission request, block_desc_t (the descriptor fields and P in ``pages``), held
       until adm_ready
   * - pg_valid, pg_page, pg_pop
     - in, in, out
     - page on offer, taken by pg_pop in the cycle of the first beat of each page
   * - wr_valid, wr_data, wr_addr, wr_group, wr_busy
     - out, out, out, out, in
     - page store write of one lane group, and the store's busy flag
   * - end_valid, end_info, end_ready
     - out, out, in
     - block end, block_end_t, held until end_ready
   * - ev_valid, ev_data, ev_ready
     - out, out, in
     - one event at a time, oversize or malformed packet

Beat placement
--------------

A block starts on a page boundary. Payload beat j of a block goes to row j / 3 of the
block, lane group j mod 3, so its address is {page, (j / 3) mod 8} with the page of index
j / 24 in the block's chain. The first beat of every page (j a multiple of 24) pops a page,
and the first pop gives the block's first page. On the last beat the bytes that tkeep
clears are written as zero. On every other beat tkeep is ignored. After the last beat the
row is completed with zero lane groups, one beat a cycle. Two follow a last beat in group
0, one follows group 1 and none follows group 2. The fill beats are valid SEC-DED codewords
(the zero word) and are not part of the CRC.

Port register and ingest_tready
-------------------------------

The ingest inputs go straight into the port register, which loads in every cycle in
which ingest_tready is high. ingest_tready is itself a register, so it is raised only when
the beat it lets in can leave the port register in its first cycle. Every beat that may
have to wait closes ingest_tready for the next cycle:

* a beat with ingest_tuser set (a descriptor);
* a beat with ingest_tlast set;
* the payload beat that the descriptor's size makes the last one;
* the first beat of a page when no page was on offer in the cycle before it.

ingest_tready is also low while core_ready is low, from the descriptor until its admission
(as the interface requires), during the fill beats and until the block's end is taken, and
while a beat waits in the port register. Within a block the port takes one beat a cycle as
long as the next page is offered before its first beat.

Descriptor decode
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - State entered
     - Registers loaded
   * - 0
     - IDLE
     - port register takes the descriptor
   * - 1
     - DECODE
     - ``desc_q`` (descriptor_t from tdata[56:0])
   * - 2
     - SIZE
     - ``beats_left_q``, ``page_term_q``, ``oversize_q``
   * - 3
     - ADMIT
     - ``pages_q``, adm_valid high
   * - h
     - DATA
     - adm_ready seen at edge h, the first payload beat can enter at edge h + 1

.. list-table:: Sizes, with N = A + L
   :header-rows: 1

   * - Quantity
     - Computed as
   * - B, payload beats
     - (A + L + 127) >> 7
   * - P, pages
     - ((A + L + 3071) >> 10) x 683 >> 11
   * - oversize (P above 256)
     - A above 786,408 with CRC24A, above 786,416 with CRC16

P is ceil(ceil(N / 1024) / 3), which equals ceil(N / 3072). The multiply by 683 / 2048
divides by 3 exactly for every value below 2048, and (N + 3071) >> 10 is at most 1,027.
All three formulas were checked against exact division for every 20-bit A with both CRC
lengths by enumeration.

State machine
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next
   * - IDLE
     - drop beats without ingest_tuser. Take a descriptor into ``desc_q``. A descriptor
       with ingest_tlast raises a malformed event for the process in its bits 7:0 and is
       dropped
     - DECODE after a descriptor
   * - DECODE
     - compute B, the page term and oversize
     - SIZE
   * - SIZE
     - compute P. An oversize block raises an oversize event and is not admitted
     - ADMIT, or IDLE when oversize
   * - ADMIT
     - adm_valid high
     - DATA at adm_ready
   * - DATA
     - write payload beats, pop pages, feed the CRC, check tuser and tlast against B
     - FILL or FINISH
   * - FILL
     - write zero lane groups up to group 2
     - FINISH
   * - FINISH
     - wait for wr_busy low and the CRC result (not needed for a malformed block), then
       end_valid high
     - IDLE at end_ready

end_valid rises at the earliest one edge after the bank write of the block's last beat,
which is 3 or 4 edges after the port register edge of that beat. The head register keeps
wr_busy high in the first cycle after the write leaves the port, so the port never sees
wr_busy low too early. end_info holds still while end_valid is high.

.. list-table:: end_info
   :header-rows: 1

   * - Field
     - Value
   * - process
     - the descriptor's process
   * - first_page, last_page
     - first and last page popped for the block
   * - pages
     - number of pages popped, which is P except for a malformed block
   * - status
     - END_OK, END_CRC_FAIL or END_MALFORMED

A malformed block can end with fewer pages popped than it reserved, and with none when
its packet was cut before its first payload beat (first_page and last_page then hold
earlier values). The control units release exactly the popped chain and give back the
rest of the reservation.

When adm_ready and end_ready are high as soon as they are asked for, a block of B beats
holds the port for B + f + 10 cycles from its descriptor to the next descriptor, where f
is the number of fill beats (0 to 2), so a one-beat block takes 13. This follows from the
stage timing above. A testbench run whose admission answered one cycle late measured 14
cycles for blocks of one, two and three beats and 17 for four beats.

Malformed and oversize packets
------------------------------

Each packet gives at most one event. Beats outside a packet are dropped in IDLE, so
"dropped up to its tlast" is met by dropping every beat until the next descriptor.

.. list-table::
   :header-rows: 1

   * - Case
     - Event (process)
     - Block end
     - Beats written
   * - tlast on the descriptor
     - malformed (bits 7:0 of that beat)
     - none, the block is not admitted
     - none
   * - tlast before beat B
     - malformed (descriptor)
     - END_MALFORMED
     - up to the tlast beat
   * - no tlast on beat B
     - malformed (descriptor)
     - END_MALFORMED, P pages
     - B beats, the rest are dropped
   * - ingest_tuser in mid-packet
     - malformed (the cut packet's descriptor)
     - END_MALFORMED
     - the beats before the cut, and the cutting beat is the next descriptor
   * - P above 256
     - oversize (descriptor)
     - none, the block is not admitted
     - none
   * - payload beat with no descriptor (after reset or after a drop)
     - none
     - none
     - none

An oversize packet cut by the next descriptor gets no second event. A beat that raises an
event waits in the port register while the previous event is still held.

Transport-block CRC
-------------------

``tb_crc`` divides by gCRC24A or gCRC16 of TS 38.212, section 5.1, 128 bits a cycle,
with a_0 (tdata[0] of the first payload beat) first into the division. The fold stage
reduces the beat to its share of the remainder with one XOR tree a remainder bit, and the
next stage moves the remainder on by 128 bits and adds that share, clearing the remainder
at the block's first beat. Both tables are built at elaboration by constant functions
from the bit-serial division. The result (``done``, and ``pass`` for a zero remainder) is
known two edges after the last beat leaves the port register stage.

The last beat enters the division with the bytes that tkeep clears set to zero. The
trailing zeros multiply the remainder by a power of x, which is invertible modulo either
generator because both have a constant term, so a zero remainder stays zero and a nonzero
one stays nonzero. The pattern of bytes 00 to 1F as two beats gives the parity words
6C218D (CRC24A) and 9E94 (CRC16), p_0 at bit 0, by the project's reference model, and the
testbench checks these values.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Resolution
   * - ingest_tready is a register, so a beat arrives one cycle after the port decides to
       stall
     - the beats that may stall close ingest_tready in advance (assertion
       ``a_port_drains``)
   * - a page offer withdrawn before its pop
     - the control units hold pg_valid until pg_pop while the port is in DATA (assertion
       ``a_page_held``)
   * - a block reported before its data are stored
     - end_valid waits for wr_busy low, which includes the head register
   * - event back-pressure
     - the beat that raises the event waits in the port register
   * - a descriptor in mid-packet
     - it stays in the port register while the cut block ends, then starts the next packet

Reset
-----

rst_n clears the state, the valid bits and ingest_tready. The port then drops beats until
a descriptor, and keeps ingest_tready low until core_ready. The top closes ingest_tready
in the cycle in which the reset is asserted.

Verification
------------

The testbench ``tb/units/ingest_tb.sv`` (file list ``tb/units/ingest_tb.f``) runs the
ingest port with the page store. It models the L2 sender with gaps, the control units
(admission after random waits, pages from a shuffled free list with short or long delays,
random end_ready and ev_ready) and the segmenter, which reads every stored block back while
later blocks arrive. It checks each admission, pop, write (data, group, address and fill),
event and block end, the latency of every beat from the port register to the banks, that
no beat is taken while a descriptor waits for admission or a block's end is pending, that
ingest_tready stays low while core_ready is low, and every row read back. It covers:

* beats before the first descriptor, and a core reset in mid-packet with the rest of the
  packet dropped and the next packet stored;
* the reference pattern with both CRCs, the smallest block (TBS 24 with CRC16), a full
  last beat, last rows of one, two and three lane groups, blocks across pages, and the
  largest block (TBS 786,408, 256 pages);
* CRC failures, every malformed case, oversize by one page and an oversize packet cut by
  the next descriptor;
* 200 random packets of all kinds, half of them with pages offered late.

A run with seed 1 measured 14,358 beats at 3 cycles from the port register to the banks
and 612 at 4 (each displaced by a read), with 266 first beats of a page that waited for
their page. It stored 123 good blocks and 24 with CRC failures, ended 54 malformed ones,
sent 72 events and read back 4,596 rows, with no error.
