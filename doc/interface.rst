Belay-HARQ interface specification
==================================

Belay-HARQ keeps downlink transport blocks as payload and re-encodes them for every
transmission. A block arrives once on the ingest stream, with its transport-block CRC,
and is stored in a paged store. A transmit command names a HARQ process, a redundancy
version and the rate-matching parameters. The block then passes through code-block
segmentation, LDPC encoding and bit selection (TS 38.212, sections 5.1, 5.2.2, 5.3.2 and
5.4.2.1), and the selected bits leave on the output stream for the bit interleaver, which
lies outside the block. This document gives what is seen at the ports and registers, to the
detail needed to verify the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk
     - in
     - core clock, 1.25 GHz (1.125 GHz up to release 1.3)
   * - rst_n
     - in
     - core reset, active low, asynchronous assertion
   * - pclk
     - in
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - APB reset, active low, asynchronous assertion

Each reset is released into its domain through a two-flop synchronizer. A reset of one
domain alone is described under Resets.

Bit order
---------

A bit sequence maps to a bus word least significant bit first. Bit k of a sequence
carried on a W-bit stream sits in beat floor(k / W), at bit k mod W of tdata. Byte i of
a beat is tdata[8i+7:8i], and tkeep[i] marks it.

Ingest stream
-------------

The ingest stream is an AXI4-Stream slave of 128 data bits. A packet carries one transport
block: a descriptor beat, with ingest_tuser set, followed by the payload beats, with
ingest_tuser clear. The payload is the block's bits a_0 ... a_(A-1) followed by its CRC
p_0 ... p_(L-1), where A is the TBS and L is 24 (CRC24A) or 16 (CRC16).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ingest_tdata
     - 128
     - in
   * - ingest_tkeep
     - 16
     - in
   * - ingest_tuser
     - 1
     - in
   * - ingest_tlast
     - 1
     - in
   * - ingest_tvalid
     - 1
     - in
   * - ingest_tready
     - 1
     - out

Descriptor beat fields (other bits are ignored):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - process
     - HARQ process, 0 to 255
   * - 8
     - ndi
     - new-data indicator of this block
   * - 28:9
     - tbs
     - A, the payload size in bits, a multiple of 8, at least 24
   * - 29
     - crc16
     - 1: the block carries CRC16, 0: CRC24A. The flag may differ from TS 38.212, section
       7.2.1, as long as every code block of A + L has the same size
   * - 30
     - bg2
     - 1: base graph 2, 0: base graph 1
   * - 40:31
     - expiry
     - slot at which the block expires
   * - 56:41
     - nref
     - N_ref of limited-buffer rate matching, 0 for no limit; a larger N_ref is sent as
       65,535, which gives the same N_cb

The packet holds exactly ceil((A + L) / 128) payload beats. On the last payload beat,
ingest_tlast is set and ingest_tkeep marks the ceil(((A + L) mod 128) / 8) low bytes that
carry bits (all sixteen when the size is a multiple of 128). On every other beat tkeep is
ignored and taken as all ones. Bits in bytes that tkeep clears are ignored.

The TBS and base graph must be a pair that TS 38.214 gives (with the base graph chosen as
TS 38.212, section 7.2.2, says), so that every code block of the block has the same size.
For any other pair the output bits are unspecified.

The block occupies P = ceil((A + L) / 3072) pages of the store. A block fits when it
needs at most 256 pages, so A + L is at most 786,432 bits (A at most 786,408 with CRC24A).
The largest sizes that TS 38.214 gives within that limit are 770,808 bits (base graph 2)
and 770,568 bits (base graph 1); its next sizes, 786,568 and 786,576 bits, need 257 pages.
A block that needs more than 256 pages is dropped up to its tlast with one oversize event,
and no stored block is evicted for it.

The CRC is checked over a and p together, a_0 first into the division; the block is
correct when the remainder is zero (TS 38.212, section 5.1).

A packet is malformed when ingest_tlast comes on another beat than the one the
descriptor's size gives, or on the descriptor beat. A malformed packet is dropped up to
its tlast with one malformed event; any pages it used are returned.

Start of packet. After a core reset the port drops beats until it sees a beat with
ingest_tuser set, and takes that beat as a descriptor. A beat with ingest_tuser set in the
middle of a packet is taken as a new descriptor, and the packet that it cut is treated as
malformed.

Admission. Pages for the whole block are reserved when its descriptor is decoded. While
the descriptor waits for admission, ingest_tready is low. The block is admitted when all
three hold:

1. its process is not busy (see HARQ processes),
2. the free pages cover P, after eviction of idle blocks as described under Eviction, and
3. no transmit or release of another process waits in the command port (see Commands).

A descriptor for a process that holds an idle block releases that block at admission,
because new data replaces it, and the released pages count as free before any eviction is
considered. If the free and idle pages together cannot cover P, ingest waits until an
encode ends or pages are freed.

CRC failure. A block whose CRC fails is dropped, its pages are returned, its process entry
is left empty, and one CRC-fail event is sent. Transmits already queued for that block are
dropped, each with one empty-process event. It gets no expired event, even when it
expired while arriving. A malformed block is handled the same way.

Commands
--------

Commands are 64-bit words on a valid/ready port (cmd_data, cmd_valid, cmd_ready). Bits
63:60 hold the opcode.

.. list-table:: Transmit, opcode 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:52
     - process
     - HARQ process
   * - 51
     - ndi
     - new-data indicator of the block to send
   * - 50:49
     - rv
     - redundancy version, 0 to 3
   * - 48:45
     - qm
     - modulation order Q_m: 2, 4, 6, 8 or 10
   * - 44:43
     - layers
     - number of layers N_L minus one
   * - 42:33
     - deadline
     - air deadline slot of this transmission
   * - 32:12
     - g
     - G, the coded bits available for the block

.. list-table:: Release, opcode 2
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:52
     - process
     - HARQ process
   * - 51
     - ndi
     - new-data indicator of the block to release

A slot tick, opcode 3, advances the slot counter by one (modulo 1024) and starts the
expiry check. Any other opcode is dropped with one bad-command event. Reserved bits are
ignored.

A transmit is checked against the process entry when it leaves the command port:

* no stored or arriving block: dropped with an empty-process event;
* a block whose release or expiry waits for its process to become idle: dropped with an
  empty-process event;
* ndi differs from the stored or arriving block's: dropped with a stale-ndi event;
* otherwise it joins the pending queue.

The queue holds 32 transmits. The command port holds one command. cmd_ready is low from
the cycle after a command is accepted until the cycle after it leaves the port, and from
the cycle after a descriptor starts to wait for admission until it is admitted, because
cmd_ready is a register and cannot depend on the command that is offered. A command
leaves the port when the process table takes it. It waits there while the queue is full
(a transmit), while the table is busy with another operation, an expiry check or an
eviction, and while the event FIFO is full. A transmit or release is checked when it
leaves the port. While one waits, no admission of another process starts, and an
admission that has already started evicts nothing, so the command takes effect before any
admission or eviction that follows its acceptance and its block is never evicted before
it is checked. The descriptor's admission then waits for the command, with ingest_tready
low. A transmit or release of the process of a waiting descriptor taken in the two cycles
after the descriptor may be checked against either block; one still in the port when the
wait begins waits until the descriptor is admitted and is then checked against the new
block. A release with a matching ndi frees an idle block at once, and the block of a busy
process when the process becomes idle; a release for an empty process or with another ndi
is dropped with the matching event. No event is sent for a release that takes effect.

Scheduling
----------

The scheduler grants the encode chain to the pending transmit whose air deadline is
nearest. The order key is (deadline - slot) as a 10-bit two's-complement number, so a
deadline up to 512 slots in the past sorts ahead of every future one. Equal keys go in
arrival order. A transmit of a block that is still being ingested waits until the block is
stored, and meanwhile the scheduler serves the nearest deadline among the transmits whose
blocks are stored. A transmit is granted as soon as the job register ahead of the segmenter
is free, so the order applies among the transmits pending at that moment. The scheduler's
minimum is pipelined, so a transmit takes part in the order from the third cycle after
the first cycle in which it is held in the queue, and a grant in the two cycles before that can go to a farther deadline.
The control pipeline issues a new transmit, a block's becoming stored and a grant one at a
time, so they never meet at the scheduler in one cycle. The scheduler itself takes a
broadcast (a block of the named process became stored or failed) and a grant in the same
cycle, and then both take effect: the granted transmit leaves the queue, every other
transmit of the broadcast process is eligible from the next cycle, and the next grant is
offered in the fourth cycle after the grant's, to the nearest deadline among the eligible
transmits, those just made eligible included. The segmenter
takes the next job once it has read every row of the current one, which needs a free
buffer half for each code block. So while the output stream is stalled, the segmenter
stops when both halves are full, and one more granted transmit waits in the job register.
One transmit-done event is sent when the last bit of the transmission has been
accepted on the output stream.

HARQ processes
--------------

A process is busy while its block is being ingested, while a transmit of it is pending, and
while it is being encoded. A process stays busy until the transmit-done event of its last
transmission is queued. Otherwise a process with a block is idle. A release, an expiry or
a new block for a busy process takes effect when the process becomes idle. A new block for
a busy process holds ingest (ingest_tready low on its descriptor) until then, so the MAC
should send new data for a process only once its pending transmits have been granted.
When a block with a deferred release also expires, it is freed once, and the expired event
is sent only if no release was waiting.

Expiry. The expiry slot must lie less than 512 slots after the slot in which the block
arrives. After each slot tick every stored block, and every block still arriving, with
(slot - expiry) mod 1024 below 512 is expired: an idle one is freed at once with an expired
event, a busy one (an arriving block among them) when it becomes idle. The check ends at most 300 cycles after the tick is taken, plus the cycles in which
the event FIFO is full. Ticks are taken one at a time: a tick that arrives while the
previous check runs waits at the command port, and so do the commands behind it. With one
tick a slot this never happens in operation, but ticks sent back to back advance the slot
counter about 260 cycles apart.

Eviction. When an admitted block needs more pages than are free, and free and idle pages
together cover it, idle blocks are evicted in order of nearest expiry (the smallest (expiry - slot) taken as
a 10-bit two's-complement number, so an expired block goes first, ties to the lower
process number), one evicted event each, until
the free pages cover the block. Busy blocks are never evicted.

Page store
----------

The store holds 256 pages of eight 384-bit rows. A block's payload, a_0 ... a_(A-1)
followed by p_0 ... p_(L-1), fills rows in order: bit k lies in row r = floor(k / 384) of
the block, at bit k mod 384 of that row. Row r of the block is row r mod 8 of the block's
page floor(r / 8), and the row address of a row is {page, row within the page}, 11 bits.
Each row is split into twelve 32-bit lanes, and lane b (bits 32b to 32b + 31 of the row)
is held in bank b, 0 to 11, with its seven check bits. So payload bit k lies in bank
floor((k mod 384) / 32). The lanes of a block's last row beyond its payload are written as
zeros. The codewords of an ingest beat are written within five core cycles of the clock
edge at which the beat is taken, so an ECC_INJECT write that the core performs later
applies to a later beat.

Pages are taken from a free list. After a core reset the list holds pages 0 to 255 in
that order. An admitted block reserves P pages and takes each from the head of the list
when it writes that page's first beat, so its chain is in list order: page floor(r / 8) of
the block is the (floor(r / 8) + 1)th page taken. A block cut early takes only the pages it
wrote, and the rest stay at the head. A block that is freed (released, expired, evicted,
or dropped on a CRC failure or as malformed) returns its whole chain to the tail of the
list, in chain order, so pages are reused in the order in which they were freed. A block
that is dropped as oversize takes no pages.

A transmission reads every row of its block exactly once, in row order, including a row
that holds the end of one code block and the start of the next. Each read decodes all
twelve lanes.

Events
------

Events leave on a 32-bit AXI4-Stream master (event_tdata, event_tvalid, event_tready).
Bits 31:28 hold the code, 27:20 the process, and 19:0 a detail.

.. list-table::
   :header-rows: 1

   * - Code
     - Event
     - Detail
   * - 1
     - evicted
     - slot counter
   * - 2
     - expired
     - slot counter
   * - 3
     - CRC fail
     - 0
   * - 4
     - oversize
     - 0
   * - 5
     - ECC uncorrectable
     - row address {page, row} in bits 10:0, bank in bits 19:16, bits 15:11 zero
   * - 6
     - empty process
     - opcode in bits 3:0
   * - 7
     - stale ndi
     - opcode in bits 3:0
   * - 8
     - core reset
     - 0 (process 0)
   * - 9
     - transmit done
     - rv in bits 1:0
   * - 10
     - malformed packet
     - 0
   * - 11
     - bad command
     - opcode in bits 3:0, process 0

The slot counter in the detail of an expired or evicted event is its value when the
expiry check or the eviction takes place. For an expiry that waited for its process, it is
the value when the block is freed.

Events are queued in a 16-entry FIFO. While it is full the units that raise events wait,
so no event is lost; back-pressure on the event stream can therefore stall ingest and
commands.

Output stream
-------------

The output is an AXI4-Stream master of 128 data bits toward the interleaver. Each code
block of a transmission is one packet carrying its E_r selected bits e_0 ... e_(E_r - 1)
(TS 38.212, section 5.4.2.1, before bit interleaving), in the bit order above. The packet
has ceil(E_r / 128) beats. On the last beat, out_tlast is set, bits above E_r are zero and
out_tkeep marks the bytes that hold at least one selected bit; on other beats it is all
ones. A code block whose E_r is 0 (a G below C N_L Q_m) is sent as one beat of zeros
with out_tkeep clear.

.. list-table:: out_tuser, on every beat of a packet
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - first beat of a transmission (set on the first beat of its first code block only)
   * - 1
     - the packet is the transmission's last code block
   * - 9:2
     - process
   * - 11:10
     - rv
   * - 15:12
     - zero

Coding rules. The block follows TS 38.212: segmentation per section 5.2.2 with CRC24B on
each code block when C > 1, LDPC per section 5.3.2 with the lifting size and set from
Table 5.3.2-1, and bit selection per section 5.4.2.1 with E_r from G, N_L, Q_m and C (all
code blocks scheduled). Limited-buffer rate matching (section 5.4.2.1 with I_LBRM = 1, as
section 7.2.5 sets for the DL-SCH) uses N_cb = min(N, N_ref) when nref is not zero and
N_cb = N otherwise. Both k0 and the wrap use N_cb, and the wrap may fall at any bit. Every redundancy version
can wrap, and wraps as often as E_r needs (repetition).

APB registers
-------------

The APB3 slave (apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0],
apb_prdata[31:0], apb_pready, apb_pslverr) runs on pclk. Every access crosses to the core,
so it takes several pclk cycles. An access to an unmapped address ends with PSLVERR and
reads zero. While the core is in reset or clearing its tables, every access ends with
PSLVERR, reads zero and has no effect. The core's ready level reaches the APB side through a
synchronizer, so for two or three pclk edges after a core reset is asserted, and after
the clear ends, an access still takes wait states before it ends with PSLVERR; otherwise
such an access ends in its first cycle. A write to a read-only register is ignored
without an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - CAPABILITY
     - RO
     - bits 3:0 number of encoder engines E, bits 15:8 version (1 in release 1.1, 2 in
       release 1.2), bits 31:16 0x4248
   * - 0x004
     - STATUS
     - RO
     - bit 0 core ready, bits 9:1 free pages (0 to 256), the pages that no block holds or
       has reserved, bits 19:10 slot counter
   * - 0x008
     - ECC_CORRECTED
     - RO, write loads
     - 32-bit count of corrected lanes over all reads (see Page store errors),
       saturating
   * - 0x00C
     - ECC_UNCORRECTABLE
     - RO, write loads
     - 32-bit count of row reads with an uncorrectable lane, saturating
   * - 0x010
     - CRC_FAIL
     - RO, write loads
     - 32-bit count of blocks dropped on CRC, saturating
   * - 0x014
     - EVICTED
     - RO, write loads
     - 32-bit count of evicted blocks, saturating
   * - 0x018
     - TRANSMITTED
     - RO, write loads
     - 32-bit count of transmit-done events, saturating
   * - 0x020
     - ECC_INJECT
     - RW
     - bit 0 arm, bits 4:1 bank (0 to 11), bits 10:5 first bit, bits 16:11 second bit,
       bit 17 double. The next codeword written to that bank has the first bit flipped,
       and the second bit too when double is set. Bit positions 0 to 31 are data bits and
       32 to 38 check bits, and positions 39 to 63 flip nothing. Arm clears itself when
       the write is done.
   * - 0x024
     - SCRATCH
     - RW
     - 32 bits, no effect

The five counters are 32 bits wide. A counter that reaches 0xFFFF_FFFF stays there, and
further increments are lost until a write loads it. The core performs a write in one core
cycle. A counter takes each increment in the core cycle after the row read or event that
causes it, and a read returns every increment taken before the cycle in which the core
performs the read.

A write of any value loads the counter with the increment taken in the write's own core
cycle (0 to 12 for ECC_CORRECTED, 0 or 1 for the others), so no increment is lost to a
clear. A read followed by a write therefore loses only the increments taken between the
cycle of the read and the cycle of the write. A core reset wins over a write: a reset
asserted while the core performs a counter write leaves the counter at zero. This is the
behaviour of release 1.2, which CAPABILITY's version 2 identifies. In release 1.1 (version
1) a write clears the counter to zero and an increment taken in the write's cycle is lost,
up to twelve corrected lanes, never more.

Page store errors. Each 32-bit lane is protected by a (39,32) SEC-DED code. A single error
in a lane is corrected on every read of its row, and ECC_CORRECTED adds one for each
corrected lane of each read: a row with single errors in k lanes adds k each time that it
is read, so once for each transmission of its block. A read of a row with one or more
uncorrectable lanes adds one to ECC_UNCORRECTABLE and sends one ECC uncorrectable event,
with the transmitting process, the row address, and the lowest-numbered bank among those
lanes. The transmission goes on with the data as read. An error stays in the stored
codeword, so it is seen again by every later transmission of the block.

Resets
------

Core reset alone (rst_n). The core's handshake outputs (ingest_tready, cmd_ready,
event_tvalid, out_tvalid) fall in the cycle in which rst_n is asserted, so no transfer
completes at or after that edge. After rst_n is released, the core clears the process
table and the page links, which takes 256 cycles. The handshake outputs stay low until
then. The first event after the clear is a core-reset event. Every stored block, pending
transmit and counter is lost, and the slot counter restarts at 0. The ingest port then
drops beats until a descriptor beat, because the sender is not reset and can resume in
mid-packet. An output packet cut by the reset is not resumed; the next packet starts a
transmission (out_tuser bit 0). APB accesses during the reset and the clear end with
PSLVERR. The ECC_INJECT and SCRATCH registers are cleared. The bridge's held read data and
error flag keep their values through a core reset, so an access whose acknowledge the APB
side has seen before the reset ends with the data and error that the core produced. One
whose acknowledge the reset clears first ends with PSLVERR and reads zero, although the
core performed it.

APB reset alone (presetn). apb_pready and apb_pslverr stay low while presetn is low. An
access in progress is abandoned: the APB side does not complete it. If the core has
already taken its request, the core performs it once; otherwise it is never performed. The
core's registers keep their values. After presetn is released, an access in the first
cycle is served normally.

The APB side and the core exchange a request level and an acknowledge level (four-phase).
Both reset to idle (low). After its own reset each side waits for the other's level to be
low before it starts or accepts an access, so a reset of either side alone neither repeats
nor invents an access.
