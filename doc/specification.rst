Belay-HARQ specification
========================

Belay-HARQ is the downlink HARQ retransmission engine of a 5G NR baseband SoC. It keeps
transport blocks as payload, not coded bits, and re-encodes them for every transmission.
The SoC has four instances, one per carrier group. The block is one flat level,
``belay_harq``, in ASAP7 at 1.25 GHz, with about 50,000 standard cells and 20 SRAM
macros. What is seen at the ports and registers is given in the interface
specification; this document gives the implementation plan: data flow, units, memories,
clocking, floorplan, the bus plan and the budgets behind them.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A transport block arrives once on the 128-bit ingest stream, with a descriptor beat in
front and its CRC attached. While the CRC is checked, the payload is SEC-DED encoded per
32-bit lane and written, one 128-bit beat a cycle, into a paged store of twelve
2048 x 39 SRAM banks. A page is eight 384-bit rows (3,072 bits) across the twelve banks,
and the store holds 256 pages. A 256 x 64 SRAM holds the HARQ process table and a
256 x 32 SRAM the page links and the free list.

The MAC sends 64-bit commands: transmit a redundancy version, release on ACK, and the
slot tick. A transmit joins a 32-entry queue ordered by air deadline. The scheduler grants
the encode chain to the nearest deadline. The segmenter reads the block back as 384-bit
rows, cuts it into code blocks with CRC24B (TS 38.212, section 5.2.2) and writes each code
block into one half of a code-block buffer of six 64 x 64 register files. The LDPC encoder
computes the parity of both base graphs at every lifting size with E circulant engines
(section 5.3.2). The rate matcher selects the redundancy version's bits (section
5.4.2.1), with limited-buffer rate matching, and sends them to the interleaver on the
128-bit output stream. When pages run out, idle blocks nearest expiry are evicted and
reported on the 32-bit event stream.

Level, clocks, resets and modes
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module
     - ``belay_harq``, flat, no hardened partition
   * - Core clock
     - port ``clk``, SDC clock ``core_clk``, 0.8 ns (1.25 GHz) in mode ``func`` from release
       1.4, 0.8888 ns (1.125 GHz) up to release 1.3
   * - APB clock
     - port ``pclk``, SDC clock ``apb_clk``, 10 ns, asynchronous to ``core_clk``
   * - Shift clocks
     - ``clk`` and ``pclk`` at 10 ns in mode ``shift``, each chain on one clock
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), active low, asserted asynchronously,
       released through a two-flop synchronizer in each domain
   * - Modes
     - ``func`` (scan_en = 0, scan_mode = 0) and ``shift`` (scan_en = 1, scan_mode = 1)
   * - Uncertainty
     - 27 ps setup, 8 ps hold, every clock and mode
   * - Corners
     - SS 0.63 V 100 C (setup and hold), FF (hold), TT (clock slew), 5% OCV

Logic flops use a synchronous reset taken from their domain's reset synchronizer, since
ASAP7 has no scan flop with an asynchronous reset. Only the synchronizer flops are
non-scan. Every handshake output (ingest_tready, cmd_ready, event_tvalid, out_tvalid,
apb_pready) is gated by its domain's synchronizer output, so a port closes in the cycle in
which the reset is asserted (design review DR-06).

The configuration registers live in the core domain. The APB side reaches them through a
four-phase request and acknowledge handshake whose levels reset to idle, with the address
and write data held stable while the request is high. A core-ready level crosses the
other way, and while it is low every APB access ends at once with PSLVERR. The crossings
are listed under Clock-domain crossings.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - Page-store banks
     - fakeram7_2048x39
     - 12
     - 20.33 x 166.60
     - sram_2048x39
   * - Process table
     - fakeram_256x64
     - 1
     - 16.72 x 42.00
     - sram_256x64
   * - Link table
     - fakeram7_256x32
     - 1
     - 8.36 x 42.00
     - sram_256x32
   * - Code-block buffer
     - fakeregfile_64x64
     - 6
     - 8.36 x 28.00
     - rf_64x64

The macro area is 12 x 3,386.98 + 702.24 + 351.12 + 6 x 234.08 = 43,101.6 um2. Every macro
sits behind a wrapper, and simulation uses the project's own behavioural model of each
macro, because the shipped register-file model has other ports than its views and the
shipped SRAM models OR a write into the old word. The macros' Liberty views are typical
only, so every timing figure that rests on them is an estimate, and the SDC derates them
by 10%.

Bank b of the page store holds lane b of each row (row bits 32b+31..32b) and its seven
check bits, at row address {page[7:0], row[2:0]}.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingest_port
     - port register, start-of-packet resynchronization, descriptor decode, page count,
       beat and lane-group count, zero fill of the last row
   * - tb_crc
     - CRC24A or CRC16 over 128 bits a cycle with tkeep, result at tlast
   * - pstore
     - SEC-DED encode at the ingest head, write broadcast, bank stations, read gather,
       SEC-DED decode, bank arbitration, error injection
   * - page_alloc
     - free list and page chains in the link table, reservation, release, chain lookup
   * - proc_table
     - process-table sweep and read-modify-write pipeline
   * - cmd_port
     - command port register and decode
   * - sched
     - deadline-ordered queue of 32 transmits, slot counter, expiry, eviction
   * - event_port
     - merge of event sources into a 16-entry FIFO and the output register
   * - segmenter
     - code-block segmentation, CRC24B, filler bits, Zc-block realignment into the
       code-block buffer, per-code-block parameters
   * - ldpc_enc
     - base-graph tables of both graphs and all 51 lifting sizes as constant arrays, E
       circulant engines, core-parity and cached-column registers
   * - rate_match
     - bit selection with k0 per RV and N_cb, filler skip, holding register, 384 to
       128-bit gearbox, output register
   * - apb_regs
     - APB3 slave, four-phase bridge to the core, registers, counters, capability register

The unit sections at the end of this document give each pipeline stage by stage.

Ingest and store
~~~~~~~~~~~~~~~~

Ingest writes one 128-bit beat a cycle as one lane group. Beat j of a row carries lanes
4j to 4j+3 and is written to banks 4j to 4j+3 only, so the write bus carries 4 x 39 check-
encoded bits. A block starts on a page boundary, and its last row is completed with zero
lane groups, which are valid SEC-DED codewords. The segmenter reads whole 384-bit rows
across all twelve banks. At the bank stations a read wins and a displaced write beat waits
one cycle in the station's skid register. The segmenter never reads in two consecutive
cycles, so a skid is always empty again before the next read. Consecutive write beats go
to different lane groups, so a skid and the next beat never meet at one bank. A block
becomes readable only after its last write has retired.

Processes and pages
~~~~~~~~~~~~~~~~~~~

Pages for a whole block are reserved when its descriptor is decoded, and taken from the
free-list head as the block is written. A process is busy while its block is being
ingested, while a transmit of it is pending, and while it is being encoded. Eviction takes
idle blocks nearest expiry, only as many as the new block needs, and only when free and
idle pages together cover it; otherwise ingest waits until an encode ends. A release, an
expiry or a new block for a busy process takes effect when the process becomes idle. The
new-data indicator in the descriptor, the transmit and the release keeps a release or a
transmit meant for an old block from acting on a new one (the second review's case 2).

The air deadline of each transmission comes with its transmit command and orders the
queue. The descriptor's deadline field is the block's expiry and serves only expiry and
eviction (the second review's case 3).

Encode chain
~~~~~~~~~~~~

The encoder reads one code-block buffer row a cycle, so operand supply rather than the
engines bounds its rate. Each engine holds one parity row's 384-bit accumulator and
applies that row's circulant shift of the block just read. The core pass reads the
systematic columns once for every E core rows, the four core-parity blocks are then
solved and held in registers, and systematic columns 0 and 1 (used by 30 and 28 rows of
base graph 1) are held in registers from the first pass. Parity rows are produced in
circular order from the row that holds k0, E at a time, in groups of rows that are
consecutive in sending order (the second review's case 4). The rate matcher takes
systematic blocks through read slots of its own, interleaved with the engines' reads,
including the further passes that any redundancy version needs after each wrap. A buffer half is released
only when the rate matcher has sent its code block's last bit.

The cycle count per full base-graph-1 code block at Zc = 384 is derived from the tables
by the base-graph generator, under the encoder's exact schedule, and is given in the
encoder's section. E is 2 in the plan; after the first synthesis it is set in 1 to 3 to
bring the cell count nearest 50,000, among the values whose derived count is within
320/E + 40. The choice and its figures are recorded in the run records.

Floorplan
---------

The twenty macros hold 43,102 um2 and the cells about 11,150 um2, so the macros set the
outline. Releases 1.0 to 1.4 were built on a core of 414.126 x 275.940 um in a die of
418.446 x 280.260 um (117,274 um2), sized at the specification's starting utilization of
48%, counted as cells, taps and macros over the core area. Release 2.0 recovers area from
that start. At 48% the present netlist needs a core of at least 113,856 um2 (design review
CO-4), so 2.0 is planned at about 60% on an outline derived from the bank row.

Width. Five banks of 20.33 um with two 12 um channels take 125.65 um west of the keep-out,
and seven banks with three channels take 178.31 um east of it. The outer banks stand flush
with the core's west and east edges, and the die adds a margin of 2.16 um a side. The
keep-out is 36 um wide and centred at 45% of the die width W, and the bank beside it must
face it across at least 8 um. The west side needs 0.45 W - 18 - 2.16 - 125.65 >= 8, so
W >= 341.8 um (CO-3), and the east side 0.55 W - 18 - 2.16 - 178.31 >= 8, so W >= 375.40
um. At that width the core is 6,871.85 sites, and a core rounded down to 6,871 sites puts
bank 5 7.975 um from the keep-out, which the floorplan rejects (CO-1). The core is
therefore rounded up to 6,873 sites of 0.054 um.

Height. An outline of exactly 3:2 at that width would be 250.31 um tall. The core is taken
as 910 rows of 0.27 um, a little under 3:2. Five and seven is the narrowest split: six and
six need a die 413.6 um wide and four and eight 434.2 um, because the keep-out stands west
of centre.

.. list-table:: Outline of release 2.0
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 371.142 x 245.700 um (6,873 sites, 910 rows), 91,190 um2
   * - die
     - 375.462 x 250.020 um, 93,873 um2, width to height 1.502
   * - keep-out (die)
     - x 150.958 to 186.958, y 107.010 to 143.010
   * - gaps beside the keep-out
     - 23.148 um west (bank 4), 8.034 um east (bank 5)
   * - logic band
     - 245.70 - 166.60 = 79.10 um tall
   * - utilization
     - (11,154.8 + 415.5 + 43,101.6) / 91,189.6 = 60.0%, against 48.0% in 1.0 to 1.4

The cell and tap areas are those of the synthesized netlist of 1.4's RTL, as the floorplan
stage reports them. The floorplan settings hold the width, the height and the planned
utilization, the floorplan stops when the netlist fills the outline to more than one point
away from 60%, and the floorplan check holds the die to the outline exactly.

The channels keep 1.4's 12 um. The outline meets its area without narrowing them, and each
channel carries the read gather of its two banks on M5 beside the bank pins; the routed
channel density of 1.4's layout was not measured, so no channel was narrowed.

The banks (166.60 um tall) stand against the north edge, top-aligned, and leave the logic
band along the south edge. Their pins all lie on one long edge on M4, with clock, address
and control at one end; the banks are mirrored top to bottom (MX where the pins face west,
R180 where they face east), so that end lies next to the band and the read-data pins lie at
the top (DR-11). The keep-out square of 36 x 36 um is centred at 45% of the die width and
half its height, inside the bank row, and is blocked for placement and for routing on every
layer.

.. list-table:: Bank field (core coordinates, um)
   :header-rows: 1

   * - Banks
     - x from
     - x to
     - Orientation
     - Station
   * - 0, 1
     - 0.00
     - 52.66
     - R180, MX around a 12 um channel
     - mouth 0
   * - 2, 3
     - 52.66
     - 105.32
     - R180, MX around a 12 um channel
     - mouth 1
   * - 4
     - 105.32
     - 125.65
     - R180, facing the keep-out
     - mouth 2
   * - keep-out
     - 148.80
     - 184.80
     - y 104.85 to 140.85
     -
   * - 5
     - 192.83
     - 213.16
     - MX, facing the keep-out
     - mouth 2
   * - 6, 7
     - 213.16
     - 265.82
     - R180, MX around a 12 um channel
     - mouth 3
   * - 8, 9
     - 265.82
     - 318.48
     - R180, MX around a 12 um channel
     - mouth 4
   * - 10, 11
     - 318.48
     - 371.14
     - R180, MX around a 12 um channel
     - mouth 5

Channels and every other open region narrower than 14 um beside a macro are closed to
cells, because rows there get no taps (DR-12). The gap east of the keep-out is one of them,
while the corridor west of it stays open to cells. The channels hold no cells, so each
channel's station group (a mouth) serves its two banks from outside the channel, and mouth
2 serves banks 4 and 5 from beside the keep-out. The placer puts the write registers of
each mouth in the band and the corridor, and the capture and decode registers in the
corridor near the banks' read pins (bus plan, Station places).

.. list-table:: Band regions
   :header-rows: 1

   * - Region
     - Contents
   * - west
     - ingest port, tb_crc, ingest head, cmd_port, event_port, proc_table and page_alloc
       with their two SRAMs on the south edge, sched
   * - centre, under the keep-out
     - segmenter, APB bridge and registers near the south pins
   * - east
     - code-block buffer (six register files in a row on the south edge), ldpc_enc with
       each engine in its own region, rate_match at the east edge
   * - channel mouths
     - write skid and mouth register, read capture, SEC-DED decode and read register for
       the two banks of each channel
   * - bank field
     - banks, channel routing, and the bank buses over the banks on M5 to M7

Pins lie on the band's part of each edge: ingest, commands and events on the west,
the output stream on the east, APB and scan on the south, and clk and rst_n at the south
centre. Pins on the west and east edges use the horizontal layers M4 and M6, and pins on
the south edge the vertical layers M5 and M7. Signals route on M1 to M7, and M8 and M9
carry power only.

Release 1.4's west pins span 83.2 um, more than the 79.1 um band edge of 2.0, while each
interface's own pins need far less. The pins keep 1.4's order along each edge and their
layers, and each interface moves as a whole on the pin pitch of 0.192 um.
scripts/repack_pins.py writes 2.0's pin places table from 1.4's: the west and east
interfaces close up towards the south with the gaps between them scaled to the band edge,
the south pins of scan and APB keep their places, and clk and rst_n keep their offsets
from the die's centre.

Bus plan
--------

Every bus of 64 bits or more is planned in the bus plan document, with its width,
endpoints, stations, layer pair and latency. Two latencies bind the scheduler's deadline
arithmetic and may not grow: the page-store read, from the segmenter's address register
to the data registered back at it, is 5 cycles against a limit of 6, farthest bank
included; the ingest write, from the west port register to any bank, is 3 cycles (4 when a
read displaces the beat) against a limit of 4. The testbench measures every planned
latency, and a layout script measures the routed share of each bus on its planned layers
(at least 80%).

Stage budgets at SS
~~~~~~~~~~~~~~~~~~~

The period is 800 ps (888.8 ps up to release 1.3), and 27 ps of it is uncertainty, so
773 ps are left to each stage at SS with the derates inside its path. Each bus stage is one
register to register path, so its wire is the design's largest single delay. The distance
is that between the centres of the stage's register groups, or from the centre of a bank's
pins, on 2.0.1's layout (run f18, station places in the bus plan), and the slack is the worst of each stage at SS in ``func`` (``make stage-slack``) on
2.0.1's layout and on 1.4's (run f12).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 15 15

   * - Stage
     - Distance, 2.0.1 (um)
     - Content of the cycle
     - Slack at SS, 2.0.1 (ps)
     - Slack at SS, 1.4 (ps)
   * - port register to ingest head
     - 20
     - tkeep mask, SEC-DED encode of four lanes
     - +87.0
     - +68.3
   * - ingest head to mouth
     - 290 (mouth 5's write registers)
     - M6 in the band, repeated
     - +45.8
     - +33.8
   * - segmenter to mouth, read address
     - 150
     - M6/M7, repeated
     - +145.4
     - +68.1
   * - mouth to bank
     - 35 to 180 (mouth 4's bank-side registers stand about 120 um west of banks 8 and 9)
     - skid select, macro setup (50 ps, with the 10% derate)
     - +45.7
     - +87.0
   * - bank to capture
     - 200 (bank 11's read pins to mouth 5's capture registers in the corridor)
     - macro clock to output 218 ps, 240 ps derated, M5/M6 over the bank tops
     - +360.9
     - +389.6
   * - capture to decode register
     - 20
     - SEC-DED syndrome and correction of two lanes
     - +19.2
     - +35.5
   * - decode register to segmenter
     - 75 to the row registers, both in the corridor, and 180 to the tag registers in the
       west band (the worst path)
     - M6, repeated
     - +117.9
     - +127.1

The capture and decode registers and the segmenter's row registers stand in the corridor
round the keep-out, near the banks' read pins, on both layouts (bus plan, Station
places), so the read gather's long wire is the stage from the bank.
The macros' views are typical only, so the stages that start or end at a bank are
estimates.

Clock, power and test
---------------------

One core clock tree is rooted at the south-centre pin. Each bank, table and register-file
clock pin is driven by its own clock gate beside it (release 1.3), fed from the register
tree rather than a separate macro tree, and every clock pin, macros included, is held to
60 ps of slew at the typical corner. Integrated clock gates also sit on the encoder
engines, the segmenter, the rate matcher, the station groups and, from release 1.3, the
schedule queue's and event FIFO's entries, and scan_mode forces each gate's test enable. scan_mode also bypasses both reset
synchronizers, so in test mode each reset pin drives its domain's reset directly and a
tester controls the reset without the two-edge delay. The APB logic has its own small tree. A clock gate or register that the tree builder leaves more than 40 um from its leaf
buffer gets a repeater halfway along a path that misses the keep-out, because the router
takes such a wire round the keep-out and its slew then passes the limit.

The grid has M1 and M2 rails, straps on M3 (10.8 um pitch), M5, M6 (5.4 um) and M7
(8.1 um), straps of 1.6 um on M8 at 6.25 um pitch, and M9 straps in groups of four under
the bump pads of their own net with one more strap of each net between the groups. M5
straps over every macro reach its M4 supply pins, at 2.7 um pitch over the SRAMs and with
0.312 um straps at 1.344 um pitch over the register files, which draw about 6 mW each at
the workload in a row on the south edge. The static drop
is held to 3% of each rail at the SS corner, with 4 mW on each page-store bank and 1.5 mW
on each other macro. The block is flat, so the whole 3% belongs to it, and the drop is
the whole on-die drop because the bumps land on the block's own M9 straps.

Supply is fed at the SoC's bump sites. The SoC's bump grid has one VDD and one VSS site in
every 50 um square, and the origin of every instance sits on that grid (here the die's
origin). Each site is a 16 um pad on the bump layer above M9, centred 12.5 um (VDD) or
37.5 um (VSS) from its square's lower-left corner in x and in y, so the two pads of a
square are 35 um apart on the diagonal. A pad is joined by vias only to the M9 straps of
its own net that it covers whole, and those straps are its feed points. A site is kept
when its centre lies on the die and its pad, grown by 2 um of spacing, stays clear of the
keep-out. On 2.0's die 39 VDD and 34 VSS sites are kept, against 50 and 39 on the die of
1.0 to 1.4 (CO-2). The spacing rule drops two sites: the VDD site at (162.5, 112.5), whose
pad lies over the keep-out's south edge, and the VSS site at (187.5, 137.5), whose pad
covers its north-east corner.

.. list-table:: Bump sites of release 2.0 (die coordinates, um)
   :header-rows: 1

   * - Net
     - Rows (y)
     - Columns (x)
     - Kept
   * - VDD
     - 12.5, 62.5, 112.5, 162.5, 212.5
     - 12.5 to 362.5, every 50
     - 39 (40 less (162.5, 112.5))
   * - VSS
     - 37.5, 87.5, 137.5, 187.5, 237.5
     - 37.5 to 337.5, every 50
     - 34 (35 less (187.5, 137.5))

At the same power each site carries about 28% (VDD) and 15% (VSS) more current than on
1.4's die. The last VDD row lies at y = 212.5, so the strip above it, over the tops of the
banks at 4 mW each, is 37.5 um deep against 17.8 um on 1.4's die, and the first IR run on
the new map is read there. The grid is designed to this map, and the map is never
moved to relieve the drop. scripts/power_sources.py writes the sign-off sources from the
map and the straps of the routed layout, and refuses a feed point that is not on a strap
of its own net or a pad within the spacing of the keep-out.

Logic is mapped to RVT and LVT, SLVT only where timing needs it, and a project script holds
SLVT to 25% of the cells. Sixteen scan chains of SDFH flops are stitched by location after
global placement, with the APB domain on chains of its own, and no chain ends on a
synchronizer's first stage.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - APB request level
     - apb_clk
     - core_clk
     - two-flop synchronizer
   * - held address, write flag and write data
     - apb_clk
     - core_clk
     - qualified by the synchronized request
   * - core acknowledge level
     - core_clk
     - apb_clk
     - two-flop synchronizer
   * - held read data and error flag
     - core_clk
     - apb_clk
     - qualified by the synchronized acknowledge
   * - core-ready level
     - core_clk
     - apb_clk
     - two-flop synchronizer
   * - rst_n, presetn
     - pins
     - their domains
     - reset synchronizers

Each is bounded in the SDC by a maximum delay of one core period with the clock latency
ignored.

Spare cells
-----------

From release 1.1 the base layers carry groups of spare cells, so that a later functional
change can be made in the metal and via layers alone. The spares are placed by the layout
flow, not synthesized, and the netlist, constraints, outline, pins, macro places, grid and
bus plan are those of release 1.0. Every figure of the block is given with the function's
cells and the spare cells apart.

Each group is a fixed cluster of LVT cells from the design's own library:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cells
     - In a group
     - Use in a change
   * - INVx1, NAND2x1, NOR2x1
     - 4 each
     - gating, inversion, small decodes
   * - AOI22x1, OAI22x1
     - 2 each
     - selects and two-term functions
   * - XOR2x1, XNOR2x1
     - 1 each
     - compares, parity
   * - BUFx4
     - 2
     - repeaters for the change's own nets
   * - SDFHx1
     - 4
     - state, clocked and on a scan chain
   * - TIELOx1, TIEHIx1
     - 1 each
     - every spare input

The gates are x1, because one xp33 or xp5 stage with 30 um of wire costs 80 to 140 ps at
SS against about 50 to 65 ps for an x1 LVT stage, and a change must close on the path that
it joins. The NAND2 inputs are tied high and every other input, flop D pins included, low,
so that each group offers both constants to a change. Neither the library nor the
constraints set a fanout limit, so sign-off holds none. The flow caps a tie cell at 40
loads, which one TIELOx1 (38 inputs) and one TIEHIx1 (8 inputs) meet. A group is 26 cells
and 3.56 um2, laid out in four rows of about 3.3 um with one SDFHx1 in each row.

Gate outputs are left open. Each spare flop's clock pin joins its domain's ungated clock
net (clk, or pclk for the APB group) at insertion, never a gated net, so that a change can
use the flop whatever its neighbours' clock gates do, and clock tree synthesis builds and
balances its leaf. Its scan enable is on scan_en, its D pin is tied low, and its scan input
and QN are stitched into the chains by location with the function's flops, so the core
chains stay within one flop of each other. SDFH has only the inverted output, which also
drives the next scan input, so a change uses a flop by rewiring its D and QN and leaves
the clock tree and the chain order as they are.

Grid
~~~~

The groups stand on a grid over the whole core. A pitch of 30 um puts every point of a
grid cell within 30 um (Manhattan) of one of the centres around it. The pitch is taken down
to whole sites and rows, 550 x 0.054 um in x and 110 x 0.27 um in y, both 29.7 um, so
that each grid point falls on a site edge and a row boundary. The 0.3 um left under
30 um covers a group centre's offset from its point, which is at most two sites in any of
its rows. The points lie at (14.85 + 29.7 i, 14.85 + 29.7 j) um from the core's lower-left
corner, on 2.0's core i = 0 to 12 and j = 0 to 8. The point of column i = 12 lies 0.108 um
east of the core, with the west 14.7 um of its grid cell in the core, and the point of row
j = 8 lies above the core, with the lowest 8.1 um of its grid cell in the core.

A group is centred on its grid point when the rows there are free. Within a row its cells
may stand in any rotation of their order and step over a tap cell, so that SDFHx1 and
XOR2x1, which have M2 shapes, clear the grid's M2 via pads under the M3 straps. A point
that falls on a macro, a blocked region, the keep-out or the open rows' edge moves to the
nearest position inside its own grid cell where the group fits, searched in steps of ten
sites and one row. A point outside the core is treated in the same way, and the search
covers the part of its grid cell that lies in the core (design review CO-5). The group is
dropped when its grid cell has no such position. Closed
channels and the narrow regions beside the macros hold no rows, so a point there is
dropped unless the rest of its cell has room.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Region
     - Groups
     - Notes
   * - band (j = 0 to 2)
     - 34
     - 01_00 dropped under the process and link tables, 07_00 to 10_00 under the
       register-file row, whose gaps are closed; 12_00 to 12_02 move 1.9 um west into the
       core
   * - bank field (j = 3 to 8)
     - 18
     - all in the corridor round the keep-out (columns 4 to 6). 06_03 to 06_08 move 4.5 um
       west off bank 5, 05_04 and 06_04 move north out of the keep-out, and 04_08 to 06_08
       move 7.3 um down into the core
   * - APB group
     - 1
     - beside the APB pins on the south edge
   * - total
     - 53
     - 1,378 cells, 212 of them flops, 188.5 um2 (0.21 points of the core), against 76
       groups on the core of 1.0 to 1.4

The APB domain is the APB slave and the bridge's APB half, well under 100 um2, and no grid
point is sure to fall on it. One extra group, with its four flops on pclk and on the APB
chain, is centred at the mean x of the APB, pclk and presetn pins and on the boundary
between the core's second and third rows, and every grid group takes clk.

Instance names are ``spare_<column>_<row>_<cell>_<index>`` with two-digit grid
indices, or ``spare_apb_<cell>_<index>``. The cell is one of inv, nand2, nor2, aoi22,
oai22, xor2, xnor2, buf, sdfh, tielo and tiehi. A tie cell's net is named after it with
``_net``, and a flop's QN net with ``_qn``, before the chains are stitched.

Insertion and checks
~~~~~~~~~~~~~~~~~~~~

The spare stage (flow/spares.tcl) runs after the power grid and before global placement. It
finds rows, taps, macros, blockages and the grid's via pads by query, inserts the groups
with status FIRM, and writes the groups and their offsets from their points
(spares.tsv). The placer works round the fixed groups, and scan stitching and clock tree
synthesis take the spare flops in. The gates, the tie cells and the tie nets are held
(dont-touch) from insertion, so no repair resizes, buffers or removes them. The flops are
held from the end of clock tree synthesis on, because a held flop stops the tree
builder.

The placed-design check holds the spares on the placed block in CI and on the routed
block in make signoff:

* every name follows the pattern above, every group holds exactly the cells of the table,
  and every spare is fixed;
* every grid cell with room for a group (four rows with a common free span as wide as a
  group's row, taps aside) holds one, and every group centre lies in its own grid cell;
* every cell of the function lies within 30 um, Manhattan, of a group centre, measured
  from the cell's centre;
* every register of the APB domain (clocked from pclk) and every gate between those
  registers and the APB outputs lies within 30 um of the APB group's centre;
* every spare input is tied to its own group's tie cell of the right level, within the
  cap of 40, and no spare gate output drives a net;
* every spare flop is clocked from its domain's port through buffers and inverters only,
  takes scan_en, and is on a chain of its own domain;
* no spare was added, removed, resized or moved since insertion.

Each rule has a fault of its own in the sign-off configuration, a copy of the placed
layout that breaks it. Sign-off's structure check does not list the tied spare gates as
constant outputs (runs f07 and f08), so the configuration carries no [[allow]] entry for
them, and equivalence needs no setting for the spare flops. Note that the 30 um rule alone does not find a dropped group inside
the grid. With Manhattan distance the four neighbours of a missing centre are 29.7 um
from it and cover its whole grid cell, so only a group missing at the edge of the
covered area leaves cells out of reach (the fault that drops group 00_00 leaves 33 cells
up to 40.2 um away, and the one that drops 03_01 leaves none). The grid-cell rule finds a
dropped group wherever it lies.

Release 1.2
-----------

Release 1.2 changed the function in the metal and via layers of the signed-off 1.1 layout,
with spare cells, and touched no base layer. CAPABILITY's version field tells software
which behaviour a block has.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Release 1.1
     - Release 1.2
   * - counter write
     - clears the counter, and an increment taken in the write's core cycle is lost (up to
       twelve corrected lanes for ECC_CORRECTED)
     - loads the counter with that cycle's increment (0 to 12 for ECC_CORRECTED, 0 or 1
       for the others). A core reset in the cycle of the write still leaves zero
   * - CAPABILITY bits 15:8
     - 1
     - 2
   * - chain heads
     - chains 0, 5, 8 and 15 start at spare flops, whose D is tied
     - every chain starts at a function flop

The change was made as patches to a copy of the frozen sources and as a scripted stage on
the rebuilt 1.1 database, by the metal-only change procedure, with its own sign-off
configuration. Those patches now stand in rtl/ and tb/ themselves, and the change stages,
the base digests and the change's configuration have left the main line. Release 1.2 is
rebuilt from its released commit 6a59566 and release 1.1 from a556118. In 1.2's netlist
a counter's next state was the old next state OR (clear AND rst_n AND increment bit), built
from 26 spares of groups 04_00, 04_01, 05_00, 03_00 and the APB group, and the chain heads
were moved by rewiring scan inputs. The reset stays in that term because a reset asserted
while the core performs a write has the clear high, and the counter must still end at
zero.

Release 1.3
-----------

Release 1.3 keeps 1.2's function, CAPABILITY version 2 included, and lowers the block's
power at the sustained workload on a new layout. Its outline, ports, pin places, pin order
and bump map are 1.2's, so that an SoC integrating 1.2 takes 1.3's abstract unchanged. The
floorplan creates every pin from doc/pin_places.csv, which holds each pin's layer and
shape as the floorplan of release 1.2 placed them (rebuilt from 6a59566), because the pin
placer would follow the netlist and move them.

Power is the sign-off power check's figure at the workload run of the sign-off bench, at
the signed-off period, with the same power settings as 1.2. Those settings add a fixed
figure to every macro (4 mW to each page-store bank and 1.5 mW to each other macro, 60 mW
in all) whatever its activity, so that part of the figure cannot fall.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Measure
     - What changes
     - Function
   * - macro clock gating
     - every SRAM wrapper gates its macro's clock with the clock-gate wrapper, enabled by
       that port's own access enable (ce for the twelve banks and the two tables, wen and
       ren for each register file's write and read clock). scan_mode forces every gate on
     - unchanged, since a macro samples its pins only in a cycle with an access and keeps
       its read data while it is not clocked
   * - register clock gating
     - each of the schedule queue's 32 entries, each of the event FIFO's 16 entries and the
       event output data take a clock gate enabled by their own load condition. The
       registers keep their enables
     - unchanged. Neither bank has a reset, so a reset of the core domain alone clears
       their valid bits and pointers, which are not gated
   * - clock tree
     - each macro gate stands beside its clock pin and drives it alone, fed from the net
       above an ungated leaf. After routing, the root and leaf buffer sizes are chosen to
       hold the core clock's mean insertion delay to 1.2's
     - none
   * - chain heads
     - the stitching puts the first function flop of every chain at its head
     - none

Every access cycle of a macro port has an edge at the macro's clock pin (an assertion in
each wrapper), and an idle cycle has none. A read after any idle stretch returns the
stored word, and a write and a read of one register-file row in one cycle return the old
row, as before. Because the tree balances the macro pins and not their gates, a gate's
clock arrives about one gate delay before its macro's, so the enable that the mouth
station or the table pipeline registers has that much less time at the gate than at the
macro pin. The gates' enable paths are timed as clock-gating checks at SS, TT and FF in
both modes.

The SoC balances its boundary registers to the block's mean insertion delay, while the
port budgets count from the block's own mean, so a change of that mean would go unseen by
the block's sign-off. The core clock's mean must therefore stay within 10 ps of 1.2's
(309.8 ps at SS and 190.5 ps at FF), and the APB clock's within 10 ps of 65.1 ps and
38.3 ps. The clock report holds both, and gives each macro clock pin's arrival and slew.

Release 1.4
-----------

Release 1.4 closes 1.3's function, CAPABILITY version 2 included, with the core clock at
800 ps (1.25 GHz) for the SoC's faster part, on a new layout that the SoC takes in place of
1.3's. Outline, ports, pin places, pin order and bump map are 1.3's, and the core clock's
mean insertion delay stays within 10 ps of 1.3's (308.9 ps at SS and 191.8 ps at FF), so
the SoC integrates 1.4 with the abstract that it already balances. The APB clock's mean
stays within 10 ps of 66.1 ps and 38.6 ps.

Only the core period changes. Every other figure keeps its absolute value, because the
SoC's side of a path does not get faster with the clock: 27 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation on cells and nets and 10% on the macros, 445 ps of input
delay on ingest and commands, 400 ps of output delay on events and 320 ps on the output
stream, 4.0 ns each way on APB at 100 MHz, and scan shift at 100 MHz. The scan ports, the
resets and the crossings are bounded by one core period (800 ps). Port skew is held to
40.0 ps, 5% of the period. In cycles nothing grows: the page-store read stays at 5 cycles
and the ingest write at 3, or 4 when a read displaces the beat, and a code block still
takes 246 cycles, so it is encoded in 10% less time.

The bus stations are 1.3's, and so is the RTL but for one change of form in the
scheduler: the eligibility bit of the minimum's winner is written as the AND of both sides
at every level, the same value in every known state, because the netlist synthesized at
800 ps left it unknown after a reset in four-state simulation (design review SG-5).
Synthesis and every repair of the layout flow may use LVT and SLVT cells on failing paths, within the 25% SLVT limit, and that alone closes
the period: the SLVT share of the standard cells is 7.11% (run f12) against 3.32% in 1.3.
The clock tree keeps 1.3's structure, except that the driver of each macro gate's feed net
is raised to at least BUFx12f once the gates are joined, because the tree builder sizes it
without them (design review SG-4). Flops stay RVT unless their own clock-to-output is on a
failing path, because an SLVT flop's output at FF is 10 to 12 ps earlier and the worst hold runs from a
flop's output to its neighbour's scan input. A stream's ready input (event_tready,
out_tready) is never registered first, since a master that learns of an accepted beat a
cycle late sends it twice or halves its rate. The event port and the rate matcher take
their ready input into their next-state logic directly, as in 1.3, and meet the period
with it. The run record of runs m01 and a01 gives the failing endpoints of 1.3's layout at 800 ps by region and class, and the
effect of the threshold step.

Release 2.0
-----------

Release 2.0 is 1.4's design on the compact outline derived in the Floorplan section, a die
of 93,873 um2 against 117,274 um2, for an SoC floorplan that places four instances. The
function (CAPABILITY version 2), RTL, ports, pin order along each edge, pin sides, layers,
clocks, modes and every target are 1.4's: the core clock at 800 ps with 27 / 8 ps of
uncertainty and 5% on-chip variation, every I/O delay at its absolute value, power at the
workload at most 120 mW, SLVT at most 25% of the cells, static IR drop at most 3% a rail,
the page-store read at 5 cycles and the ingest write at 3, or 4 when a read displaces the
beat. The die area is a goal of the sign-off configuration (die_area_um2 at most 94,000),
inside the locked limit of 117,300 um2 to which 1.0 to 1.4 were built.

What moves is every place: the macros, the pins (repacked in 1.4's order), the bump sites,
the spare groups, the stations, the clock tree and the routes. The SoC takes a new abstract,
new pin places and new insertion delays, so 2.0 is not a drop-in for 1.4. The clock tree
keeps 1.4's structure (macro gates beside their pins, each feed driver at least BUFx12f,
port registers within 40 ps of the mean, no useful skew at port registers), but its mean
insertion delay is no longer held to 1.3's, because the SoC balances to 2.0's own views.
The trim stage after routing therefore reports the mean and leaves the tree as built.

Verification
------------

The process protocol and the control pipeline are model-checked in Murphi (``make
model``, which runs rumur). The protocol model takes each admission, command, grant,
encode end, expiry and eviction as one step, with three processes, three pages, blocks of
one or two pages, two queued and two granted transmits. The pipeline model follows
proc_table, page_alloc and sched clock edge by clock edge, with two processes, three pages,
blocks of one or two pages and two queue entries. These are the smallest sizes at which
an admission meets an eviction victim, a release meets a chain being popped, and two
deadlines meet in the queue. Both models stop on any message that the receiving unit does
not expect, and both check that every page is free or owned by exactly one block, that a
transmit reads the block it named, that a deferred release or expiry takes effect only
when the process is idle, and that every wait has work in flight that ends it, with no
state in which the model can only stutter. The pipeline model also checks that each grant
goes to the nearest deadline, ties to the earlier arrival, among the transmits that were
ready at the previous clock edge.

To end well within five minutes, the pipeline model leaves out the following.

* The table pipeline has two stages (read and decide, then write) instead of six. A
  general operation issues only into an empty pipeline, so the stages between read and
  write hold nothing that another operation reads.
* Inputs are latched only while the table pipeline is empty. An input that arrives during
  an operation is taken at the next issue, as one arriving just after it would be. So no
  command reaches the port while an admission is decided, a case in which the RTL issues
  the admission again after the command.
* The scheduler minimum is one registered stage instead of three, and deadlines do not
  move with the slot.
* Every block and command has the same ndi, and every block the same expiry slot. Stale
  ndi is checked in the protocol model.
* The eviction scan is not walked. The victim is chosen as the eviction issues.
* One transmission is in flight instead of eight, segmenter lookups answer in one cycle,
  and the event FIFO never fills.

A Python reference model covers the TB CRC, segmentation, CRC24B, LDPC encoding
and bit selection, and is cross-checked against the py3gpp package. The self-checking
top-level testbench reads model-generated vectors and runs in Verilator and in the
simulator. Its sustained workload encodes back-to-back base-graph-1 code blocks at
Zc = 384, RV0 and rate 1/2 (E_r = 16,896, so the output port is not the bound), and prints
the mean cycles per code block and the number of engines.

RTL freeze
----------

The RTL is frozen at commit c7904cc. At that commit synthesis at SS gives 76,838 cells, of
which 16,465 are registers, and 53,795 um2 of area with the macros (43,102 um2 of it the
20 macros). The encoder has one engine (E = 1). At 48% utilization, counted as cells, taps
and macros over the core area, the core is 414.126 x 275.940 um and the die
418.446 x 280.260 um (floorplan of that commit, 11,141 um2 of cells after the scan swap). A later RTL change needs a reason from a report, a review or a
failing test.

Unit details
------------

.. include:: units/ingest.rst
.. include:: units/pstore.rst
.. include:: units/control.rst
.. include:: units/segmenter.rst
.. include:: units/ldpc_enc.rst
.. include:: units/cb_buffer.rst
.. include:: units/rate_match.rst
.. include:: units/apb_regs.rst
.. include:: units/wrappers.rst
.. include:: units/model.rst
