Page store
==========

The page store (``pstore``) holds transport-block payload in twelve fakeram7_2048x39
banks. A row is 384 bits wide and spans all twelve banks. Bank b holds lane b of every
row (row bits 32b+31..32b) with its seven SEC-DED check bits, at row address
{page[7:0], row[2:0]}, so a page is eight rows and the store holds 256 pages.

The ingest port writes one 128-bit beat a cycle as one lane group. Beat j of a row
carries lanes 4j to 4j+3 and reaches banks 4j to 4j+3 only. The segmenter reads whole
rows. Between them sit three kinds of station, which are the ingest head in the west band,
six channel mouths (mouth m serves the face-to-face banks 2m and 2m+1) and the banks.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - secded_encoder
     - four at the head, one inside each decoder
     - seven check bits of a 32-bit lane
   * - secded_decoder
     - two a mouth
     - syndrome, correction of one bit, flags
   * - pstore_mouth
     - ``gen_mouth[0..5].u_mouth``
     - write register, skid, read address register, capture and decode registers of one
       bank pair
   * - sram_2048x39
     - ``gen_bank[0..11].u_bank``
     - wrapper of one fakeram7_2048x39 (``u_macro``)

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - wr_valid, wr_data, wr_addr, wr_group
     - 1, 128, 11, 2
     - in
     - one lane group of a row, from the ingest port register stage
   * - wr_busy
     - 1
     - out
     - a write is in the head, a mouth register or a skid
   * - rd_valid, rd_addr
     - 1, 11
     - in
     - row read, from the segmenter's address register
   * - rd_data_valid, rd_data
     - 1, 384
     - out
     - the row, corrected, in the cycle before read edge 5
   * - rd_uncorrectable
     - 1
     - out
     - at least one lane of the row holds an uncorrectable error
   * - rd_bad_bank
     - 4
     - out
     - lowest bank with an uncorrectable lane
   * - rd_corrected
     - 4
     - out
     - number of lanes with a corrected single error, 0 to 12
   * - inj_arm, inj_bank, inj_bit_a, inj_bit_b, inj_double
     - 1, 4, 6, 6, 1
     - in
     - the ECC_INJECT register
   * - inj_done
     - 1
     - out
     - one-cycle pulse after the injected codeword enters the head register
   * - test_en
     - 1
     - in
     - test enable of the clock gates (scan_mode)

rd_data_valid, rd_data, rd_uncorrectable, rd_bad_bank and rd_corrected are all zero in
every cycle in which no row arrives.

SEC-DED code
------------

Each lane is protected by a (39,32) Hsiao code. Codeword bits 31:0 are the data bits and
bits 38:32 the check bits, as ECC_INJECT numbers them. The parity-check matrix H has seven
rows. The column of check bit 32+r is the unit vector with bit r set, and the columns of the
data bits are the distinct weight-3 vectors below, written once as the constant function
``hsiao_columns`` in ``pstore`` and passed to every encoder and decoder as the parameter
``COLUMNS``. Bit r of a column is row r of H.

.. list-table:: Data columns of H
   :header-rows: 1

   * - Data bits
     - Columns (hexadecimal)
   * - 0 to 7
     - 0B 0D 0E 13 15 16 19 1A
   * - 8 to 15
     - 1C 23 25 26 29 2A 2C 31
   * - 16 to 23
     - 32 34 45 46 49 4A 4C 51
   * - 24 to 31
     - 52 54 58 61 62 64 68 70

They are the 35 weight-3 vectors in rising order without 07, 38 and 43, which leaves rows
0 and 1 with 13 data bits and rows 2 to 6 with 14. Check bit r is the XOR of the data
bits whose column has bit r set, so the widest check is an XOR of 14 bits.

The all-zero word is a codeword. With every data bit zero, each check bit is an XOR of
zeros and is zero, so the encoder maps the zero lane to the 39-bit zero word, and the
syndrome of that word is zero. The zero lane groups that complete a block's last row are
therefore stored as all-zero words and read back clean.

The decoder encodes the received data bits again and takes the syndrome s as the XOR of
the recomputed and the received check bits.

.. list-table:: Decoder outcomes
   :header-rows: 1

   * - Syndrome
     - Data out
     - Flag
   * - zero
     - as read
     - none
   * - equal to the column of data bit i
     - bit i inverted
     - corrected
   * - weight 1 (a check bit)
     - as read
     - corrected
   * - any other value
     - as read
     - uncorrectable

Every column has odd weight, so two flipped bits give a nonzero syndrome of even weight,
which is never taken for a single error. The other odd syndromes (weight 5 or 7, and 07,
38 and 43) come from three or more flipped bits and are reported as uncorrectable.

Write broadcast
---------------

A write is counted from the edge at which the ingest port register takes the beat (edge
0). wr_valid, wr_data, wr_addr and wr_group leave that register stage through masking
only.

.. list-table:: Write pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 0
     - ingest port register
     - (the beat enters)
   * - 1
     - ``head_q``, ``head_valid_q``
     - tkeep mask, SEC-DED encode of four lanes, error injection
   * - 2
     - ``mouth_wr_q``, ``mouth_wr_valid_q``
     - broadcast to the six mouths. Mouth m takes the beat when its lane group is m/2,
       even mouths take lanes 0 and 1, odd mouths lanes 2 and 3
   * - 3
     - bank
     - bank port select, the bank writes both lanes of the mouth
   * - 3
     - ``mouth_skid_q``, ``mouth_skid_valid_q``
     - only when a read holds the banks in the cycle before edge 3
   * - 4
     - bank
     - the displaced beat is written from the skid

A write takes 3 cycles, or 4 when a read displaces it. The head register carries 156 code
bits, the 11-bit row address, the 2-bit lane group and a valid bit. A mouth register
carries 78 code bits and the address. The mouth register loads the broadcast with no
multiplexer in front of it, and the skid is a plain copy of the mouth register one cycle
later, so the long wires of the broadcast end directly on flip-flops.

Read
----

A read is counted from the edge at which the segmenter's address register changes (edge
0) to the edge at which the segmenter registers the row.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 0
     - segmenter address register (rd_valid, rd_addr)
     - (the address is issued)
   * - 1
     - ``mouth_rd_addr_q``, ``mouth_rd_valid_q``
     - address wire to every mouth
   * - 2
     - bank
     - address and chip enable of both banks of each mouth
   * - 3
     - ``capture_q`` (78 bits), ``capture_valid_q``
     - bank clock to output, read wires down the channel (``bank_read_q`` marks the cycle)
   * - 4
     - ``decode_q`` (64 data bits, a 2-bit count of corrected lanes and two uncorrectable
       flags), ``decode_valid_q``
     - syndrome and correction of two lanes
   * - 5
     - segmenter data register
     - gather of the six decode registers side by side into rd_data, their flags into
       rd_uncorrectable (OR), rd_bad_bank (lowest bank flagged) and rd_corrected (sum of
       the counts)

The read address bus carries the 11-bit address and a valid bit to each mouth (12 bits a
mouth). The read gather carries 39 bits from each bank to its mouth, and 384 data bits
with four flag bits a mouth from the mouths to the segmenter.

Requests on one bank pair
-------------------------

Both banks of a mouth share one address, chip enable and write enable, and every read
reaches all six mouths at the same edges.

.. list-table:: Bank port of a mouth, in one cycle
   :header-rows: 1

   * - Read address valid
     - Skid valid
     - Write register valid
     - Bank access
     - Next cycle
   * - yes
     - no
     - no
     - read
     -
   * - yes
     - no
     - yes
     - read
     - the write moves to the skid
   * - no
     - yes
     - no
     - write from the skid
     -
   * - no
     - no
     - yes
     - write from the write register
     -
   * - no
     - no
     - no
     - chip enable low
     -

Two rules keep the other combinations away, and each is an assertion in every mouth:

* The segmenter never reads in two consecutive cycles (``a_read_spacing``), so a skid is
  never displaced again.
* Writes to one lane group are at least two cycles apart (``a_write_spacing``). The ingest
  port writes groups 0, 1, 2 in turn, and a new block starts after a descriptor cycle, so
  a skid beat never meets the next beat of its mouth (``a_skid_alone``).

A read issued at edge r meets, at the banks, the beat that the head took at edge r. That
beat is the one the port register took at edge r - 1, and it is written at edge r + 3
instead of r + 2. The store does not forward data between a write and a read of the same
row. A block becomes readable only after the ingest port has seen wr_busy low, so no such
read happens.

wr_busy is the OR of ``head_valid_q``, every ``mouth_wr_valid_q`` and every
``mouth_skid_valid_q``. It is high from the cycle after the head takes a beat until the
edge at which the last bank writes it.

Error injection
---------------

ECC_INJECT drives the inj_* inputs. While inj_arm is high, the next beat whose lane group
is inj_bank[3:2] has the codeword of lane inj_bank[1:0] changed at the head. Bit inj_bit_a
is inverted, and bit inj_bit_b too when inj_double is set. inj_done pulses for one cycle,
in the cycle after the head register takes that codeword, and the register block clears
inj_arm at the edge that sees the pulse.

* Positions 39 to 63 invert nothing, and inj_done still pulses.
* Equal positions with inj_double set invert that bit once.
* A bank above 11 matches no lane group, so nothing is injected and inj_arm stays set.
* inj_arm must fall by the edge after inj_done. The next beat of the same lane group
  comes at least two cycles after the injected one, so it is not injected again.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_head_gate``
     - ``head_q``
     - wr_valid
   * - ``gen_mouth[m].u_mouth.u_station_gate``
     - ``mouth_wr_q``, ``mouth_skid_q``, ``mouth_rd_addr_q``, ``capture_q``, ``decode_q``
     - a write for the mouth at the head, ``mouth_wr_valid_q``, rd_valid,
       ``bank_read_q``, ``capture_valid_q``, ``decode_valid_q``, or rst_n low

Each gate takes test_en, which scan_mode drives. The valid bits, ``inj_done_q`` and the
banks run on the free clock. The station clock also runs while rst_n is low because the
decode register has no reset and is cleared by loading zero, which keeps the read outputs
at zero from the second reset edge on. The banks get chip enable only for an access.

Stage registers by bus
----------------------

The layout scripts find the bus nets by these names (under ``u_pstore``).

.. list-table::
   :header-rows: 1

   * - Bus
     - Stage
     - Registers and pins
   * - write broadcast
     - head
     - ``head_q`` (group, addr, code), ``head_valid_q``
   * - write broadcast
     - mouth
     - ``gen_mouth[m].u_mouth.mouth_wr_q``, ``mouth_wr_valid_q``, ``mouth_skid_q``,
       ``mouth_skid_valid_q``, then ``gen_bank[b].u_bank.u_macro/wd_in``
   * - read address
     - mouth
     - ``gen_mouth[m].u_mouth.mouth_rd_addr_q``, ``mouth_rd_valid_q``, then
       ``gen_bank[b].u_bank.u_macro/addr_in``, ``ce_in``, ``we_in``
   * - read gather
     - mouth capture
     - ``gen_bank[b].u_bank.u_macro/rd_out``, ``gen_mouth[m].u_mouth.capture_q``,
       ``capture_valid_q``
   * - read gather
     - mouth decode
     - ``gen_mouth[m].u_mouth.decode_q``, ``decode_valid_q``

The valid bits are kept once in each mouth, because each must sit at its own channel
mouth, although the six copies hold equal values.

Reset
-----

rst_n clears the valid bits and inj_done. A beat or a read in flight is lost, and a bank
write that its mouth register already drives completes at the first reset edge. The data
registers have no reset. After reset the store accepts a write or a read in the first
cycle.

Verification
------------

The testbench ``tb/units/pstore_tb.sv`` (file list ``tb/units/pstore_tb.f``) drives the
write and read ports as the ingest port and the segmenter do and keeps a reference copy of
every bank word. It checks each bank write (address, codeword and latency), each row
(data, flags and latency), wr_busy in every cycle, and zero read outputs between rows. It
covers:

* a write and a read in the first cycle after reset, and in the first cycle after a reset
  in mid-traffic;
* write latency alone and with a read in the cycle after the beat, and a read in the cycle
  before;
* zero lanes stored as the zero word;
* injection of one data bit, one check bit, two data bits, a data and a check bit, the
  same bit twice, a position past bit 38, a bank past 11, two uncorrectable lanes in one
  row, and an injection into a displaced beat;
* one flipped bit in all twelve lanes of a row, and two uncorrectable lanes with a
  corrected one, put into the bank models directly;
* every single and double error of four words on a separate encoder and decoder pair, and
  the column table's weights;
* 5,000 cycles of random writes and reads with the clock gates working, and 1,000 with
  test_en high.

A run with seed 1 measured 2,908 bank writes at 3 cycles, 995 at 4 (each displaced by a
read) and 1,429 rows at 5 cycles, with no error. The testbench also passes in Verilator,
with a behavioural model of the clock-gate cell in place of the kit's.

Synthesis estimate
------------------

A trial synthesis of ``ingest_port`` and ``pstore`` together, with the SS RVT and LVT
libraries and the macros' typical-only views, gave 10,886 cells, 2,590 of them registers,
and 1,424 um2 of standard cells beside the twelve banks. The synthesis layout estimate met
888.8 ps, and at 650 ps the only path that missed was the flip-flop that drives the
ingest_tready port against its 400 ps output budget. These figures are estimates.
