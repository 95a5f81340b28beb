Belay-HARQ integration notes
============================

These notes are for the SoC team that places the four instances of ``belay_harq``, one per
carrier group. They give what an instance needs from the SoC and what it offers at its
boundary: orientation, clocks, port budgets, resets, scan, the bump map and supply, the
keep-out, the layers and the pin order. What is seen at the ports and registers is given in
the interface specification, and the implementation plan in the specification.

Every figure names the run that it comes from. These notes describe release 2.0.1,
signed off by run f18 and the release run r08 (released commit a34d92f). Release 2.0.1 is release 2.0 with two
fixes in the control of the process table, laid out again on 2.0's outline with 2.0's
pins, pin order, bump map and spare groups. The SoC takes the new abstract (the LEF, with
the same pins, and the Liberty views), the new netlist, SPEF and GDS, and the new insertion
delays (Clocks).

The command port now holds one command: cmd_ready falls in the cycle after every accepted
command and rises again in the cycle after the process table takes it (interface
specification, Commands). A release of a busy block whose expiry already waits now takes
effect.

.. list-table:: What changes for the SoC against release 2.0
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.0
     - Release 2.0.1
   * - outline, pins, pin order, bump sites, spare groups
     - die 375.462 x 250.020 um, ``doc/pin_places.csv``, 39 VDD and 34 VSS sites, 53
       spare groups
     - the same
   * - mean insertion at SS / FF
     - core_clk 306.3 / 187.6 ps, apb_clk 64.8 / 38.3 ps (f15)
     - core_clk 295.3 / 182.4 ps, apb_clk 66.9 / 39.4 ps (f18)
   * - abstract, Liberty, netlist, SPEF and GDS
     - 2.0's views
     - new views of 2.0.1 (``make gds views``), the LEF regenerated with the same pins
   * - cmd_ready
     - low while a second command waits in a skid register behind the port register
     - low from the cycle after each accepted command until the cycle after the process
       table takes it

Release 2.0 stays buildable from its released commit c2ce85d. Release 1.4 is rebuilt from
8904932, 1.3 (run f09, 1.125 GHz) from 63df81b, 1.2 (run e02) from 6a59566, 1.1 from
a556118, and 1.0.1 from its own.

.. contents::
   :local:
   :depth: 1

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 375.462 x 250.020 um (93,873 um2), origin at its lower-left corner (f18)
   * - Core
     - 371.142 x 245.700 um, 2.16 um inside each die edge (f18)
   * - Macros
     - 20 SRAM macros; twelve page-store banks stand against the north edge
   * - Pins
     - west, south and east edges only; none on the north edge
   * - Keep-out
     - 36 x 36 um for the process and temperature monitor, x 150.958 to 186.958 um,
       y 107.010 to 143.010 um (f18)

Orientation
-----------

An instance is placed unmirrored and unrotated (R0, DEF orientation N), with its origin on
a point of the SoC's 50 um bump grid. No other orientation is allowed.

The pins are placed for their neighbours. The west edge faces the L2 block and carries
ingest, commands and events; the east edge faces the interleaver and carries the output
stream; the south edge faces the south of the SoC and carries APB, scan, clk and rst_n.
The bump map (below) is drawn on the die from its origin, with sites at 12.5 um (VDD) and
37.5 um (VSS) from the lower-left corner of each 50 um square, and the power grid is
designed to these sites. The abstract LEF of f18 states no SYMMETRY, so a placer that reads it keeps the instance at R0.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Orientation
     - Pins
     - Bump map, with the origin on the grid
   * - R0 (N)
     - as planned
     - as planned
   * - MY (FN), mirrored east to west
     - ingest, commands and events face the interleaver, and the output stream faces the
       L2 block
     - die x becomes 375.462 - x, so the SoC's VDD sites fall at 12.962 um and its VSS
       sites at 37.962 um into each square of the die, 0.462 um east of the map's sites;
       the keep-out moves to 55% of the width, and other sites beside it are lost
   * - MX (FS), mirrored north to south
     - APB, scan, clk and rst_n move to the north edge, and the west and east pins move to
       the top of their edges, beside the banks
     - die y becomes 250.020 - y, so the SoC's VDD sites fall 37.52 um into each square,
       on the rows of the map's VSS straps, and its VSS sites 12.52 um in, on the VDD
       rows, so each pad would stand over straps of the other net
   * - R180 (S)
     - both of the above
     - both of the above
   * - R90, R270 and their mirrors
     - every interface on another side, and the pins on layers that run along their
       edge instead of across it
     - x and y trade places and one of them is reversed, so the sites fall off the map's
       as for MX or MY

Because the sites sit symmetrically about the middle of a square (12.5 and 37.5 um), a
mirrored instance would meet the sites again only with its origin 6.554 um (MY) or
5.26 um (MX) off the grid, which the origin rule excludes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - Period
     - Use
   * - clk
     - core_clk
     - 0.8 ns (1.25 GHz) in ``func``, 10 ns in ``shift``
     - every interface but APB, and 15 of the 16 scan chains
   * - pclk
     - apb_clk
     - 10 ns (100 MHz), asynchronous to clk
     - APB, and scan chain 15

Both clock pins sit at the south edge (pin order below). Each clock has its own tree inside
the block, rooted at its pin. Each macro clock pin is driven by its own clock gate beside
it (ICGx8DC), which the register tree feeds through a repeater (BUFx8), and which passes
an edge only in a cycle in which the macro port is accessed. The block's
constraints carry 27 ps of setup and 8 ps of hold uncertainty on each clock and 5% on-chip
variation, and every input, clocks included, is timed as driven by a BUFx2_ASAP7_75t_R.

The port budgets count from the mean arrival of the clock at all the registers of its
domain (``at_mean_arrival`` in the constraints, see Port budgets). The SoC should therefore
balance the clock of its boundary registers to that mean, taking the block's clock pin as a
sink with the mean insertion delay below. The skew across an interface's port registers is
the spread that the block's own paths see around it.

.. list-table:: Insertion delay and skew at the port registers, run f18 (``make clock-report``)
   :header-rows: 1
   :widths: 16 10 10 20 9 20 9

   * - Interface
     - Clock
     - Port registers
     - SS insertion, least / mean / most (ps)
     - SS skew (ps)
     - FF insertion, least / mean / most (ps)
     - FF skew (ps)
   * - ingest
     - core_clk
     - 149
     - 290.4 / 294.4 / 297.2
     - 6.8
     - 177.5 / 184.1 / 186.3
     - 8.8
   * - commands
     - core_clk
     - 55
     - 289.8 / 291.8 / 292.6
     - 2.9
     - 177.5 / 183.0 / 185.2
     - 7.7
   * - events
     - core_clk
     - 43
     - 276.4 / 287.8 / 292.9
     - 16.5
     - 175.3 / 182.8 / 187.0
     - 11.7
   * - output stream
     - core_clk
     - 178
     - 284.5 / 296.7 / 306.6
     - 22.1
     - 176.9 / 182.5 / 185.0
     - 8.1
   * - APB
     - apb_clk
     - 81
     - 66.3 / 67.0 / 67.4
     - 1.1
     - 38.7 / 39.4 / 40.0
     - 1.2
   * - all sinks (budget reference)
     - core_clk
     - 16,552
     - 276.1 / 295.3 / 344.5
     - 68.3
     - 172.6 / 182.4 / 208.2
     - 35.6
   * - all sinks (budget reference)
     - apb_clk
     - 92
     - 66.3 / 66.9 / 67.4
     - 1.1
     - 38.7 / 39.4 / 40.0
     - 1.2

The figures are the arrival of the rising edge at each register's clock pin, measured from
the edge at the block's clock pin, on the final database of f18 and its SPEF, one timing
session a corner (SS: 0.63 V, 100 C; FF: 0.77 V, 0 C). Each is taken midway between the
early and the late arrival, as the constraints' ``at_mean_arrival`` takes it, so the 5%
derates cancel. A port register is a flip-flop whose D input an input of the interface
reaches through logic, or whose output reaches one of its outputs; the skew is the most
minus the least across them. The rows "all sinks" are every register and SRAM clock pin of
the clock as ``at_mean_arrival`` counts them: their mean is the point from which the port
budgets count.

* The SoC balances its boundary registers on core_clk to 295.3 ps (SS) and 182.4 ps (FF)
  after the edge at clk, and those on apb_clk to 66.9 ps and 39.4 ps after the edge at
  pclk, taking each clock pin as a sink of that insertion delay. These are 2.0.1's own
  means, which the Liberty views carry. Release 2.0's were 306.3 / 187.6 ps and
  64.8 / 38.3 ps (f15); 2.0.1 is not held to them, and the clock trim stage keeps the tree
  as built (specification, Release 2.0).
* The sign-off clocks check reads the port-register skew at SS against a limit of 40.0 ps
  (5% of the period). In the clock report the widest interface is the output stream, at
  22.1 ps at SS.
* The 26 macro clock pins arrive between 22.9 and 49.3 ps after the registers' mean at SS
  (12.9 to 26.1 ps after at FF), with 32.4 to 38.2 ps of slew at SS. Register files 1
  and 2 are the latest at SS, and register file 3 at FF. They lie inside the block and
  count in the mean above.
* The core clock's sinks include the 208 spare flops of the grid groups, and apb_clk's the
  four of the APB group.

Run f18 (release 2.0.1) reads +5.0 ps of setup slack at 800 ps (func, SS) and +9.5 ps of
hold slack (FF, shift; +9.6 ps in func), extracted, in both modes at SS, TT and FF.
Release 2.0 (f15) had +10.4 and +10.0 ps. The closest setup paths start at the stream and
command inputs (cmd_valid, event_tready, ingest_tvalid) and end at their port registers.
In the flow's timing of f18's final database no clock gate's enable is within 20 ps of
failing setup at SS or hold at FF (``make path-classes``, run record of f18).

Port budgets
------------

The budgets are those of ``constraints/func.sdc``. An input's maximum is the time that the
SoC may use from its clock edge to the pin, and an output's maximum the time that the SoC
needs from the pin to its capturing register, setup included; the block meets its side with
the uncertainty above. Every minimum is 0, so the block meets hold for inputs that change no
earlier than the clock edge and outputs captured at the edge. Each edge counts from the
mean arrival of the port's clock at the block's registers (Clocks). Outputs are timed into
5 fF; a longer wire on the SoC side needs a repeater inside the SoC's share.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 12 12 14

   * - Interface
     - Ports
     - Clock
     - Inputs, max (ps)
     - Outputs, max (ps)
     - Edge, facing
   * - ingest
     - ingest_tdata[127:0], ingest_tkeep[15:0], ingest_tuser, ingest_tlast, ingest_tvalid
       in; ingest_tready out
     - core_clk
     - 445
     - 400
     - west, L2 block
   * - commands
     - cmd_data[63:0], cmd_valid in; cmd_ready out
     - core_clk
     - 445
     - 400
     - west, L2 block
   * - events
     - event_tready in; event_tdata[31:0], event_tvalid out
     - core_clk
     - 445
     - 400
     - west, L2 block
   * - output stream
     - out_tready in; out_tdata[127:0], out_tkeep[15:0], out_tuser[15:0], out_tlast,
       out_tvalid out
     - core_clk
     - 445
     - 320
     - east, interleaver
   * - APB
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0] in;
       apb_prdata[31:0], apb_pready, apb_pslverr out
     - apb_clk
     - 4,000
     - 4,000
     - south

So at SS the block delivers ingest_tready, cmd_ready and the events within 800 - 400 - 27
= 373 ps of the mean clock edge, and the output stream within 800 - 320 - 27 = 453 ps, and
it takes its inputs with 800 - 445 - 27 = 328 ps left inside; the interleaver keeps 320 ps,
because it abuts the east edge. These budgets are those of release 1.3 in absolute terms,
so the SoC's side of each path is unchanged by the faster clock. The other ports
carry no budget in ``func``:

* rst_n and presetn are asserted asynchronously and released through a synchronizer, so
  only their wire inside the block is bounded (800 ps, clock latency ignored) and they
  have no hold check;
* scan_en and scan_mode are held at 0 in ``func`` and must be driven static low there;
* scan_in is bounded like the resets and scan_out likewise, with no hold relation to an
  outside clock; their budgets are those of ``shift`` (Scan).

The handshake outputs (ingest_tready, cmd_ready, event_tvalid, out_tvalid, apb_pready)
are gated by their domain's reset synchronizer, so that a port closes in the cycle in which
its reset is asserted; the synchronizer's second flop therefore counts among the port
registers of its interfaces in the clock report.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain (interface specification, Resets; specification, Level,
clocks, resets and modes). Logic flops take a synchronous reset from the synchronizer's
output, so each clock must run while its reset is low: a reset pin low for any time holds
its domain's reset for at least two edges of its clock. The interface specification sets
no least width. The project's X-after-reset check asserts both resets at time zero with
both clocks running and releases them after eight pclk cycles (80 ns, 90 clk cycles),
which is the sequence shown free of unknowns on the RTL and the netlist.

Sequence at power-up:

#. Hold rst_n and presetn low with clk and pclk running, scan_en and scan_mode low.
#. Release both, in either order. Each side waits for the other's handshake level to be
   low before it starts or accepts an APB access, so neither order repeats or invents an
   access.
#. After rst_n rises, the core takes two clk edges through its synchronizer and then
   clears the process table and the page links for 256 cycles. ingest_tready, cmd_ready,
   event_tvalid and out_tvalid stay low until the clear ends.
#. The first event after the clear is a core-reset event (code 8, process 0). The event
   stream should be drained: while the 16-entry event FIFO is full, ingest and commands
   stall.
#. APB accesses during the reset and the clear end with PSLVERR and have no effect.
   Software polls STATUS (0x004) until an access ends without PSLVERR and bit 0 (core
   ready) is set.

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n alone
     - ingest_tready, cmd_ready, event_tvalid and out_tvalid fall in the cycle in which
       rst_n is asserted, so no transfer completes at or after that edge. Every stored
       block, pending transmit and counter is lost, the slot counter restarts at 0, and
       ECC_INJECT and SCRATCH are cleared. After the release and the 256-cycle clear, the
       first event is a core-reset event. The ingest port drops beats until a descriptor
       beat (ingest_tuser set), because the sender is not reset and can resume in
       mid-packet; an output packet cut by the reset is not resumed, and the next packet
       starts a transmission (out_tuser bit 0). APB accesses during the reset and the clear
       end with PSLVERR. The APB bridge keeps its held read data and error flag, so an
       access whose acknowledge the APB side has seen before the reset ends with the data
       and error that the core produced. One whose acknowledge the reset clears first ends
       with PSLVERR and reads zero, although the core performed it.
   * - presetn alone
     - apb_pready and apb_pslverr stay low while presetn is low. An access in progress is
       abandoned: the APB side does not complete it; if the core had already taken its
       request, the core performs it once, otherwise never. The core's registers keep their
       values, and the core's interfaces go on. After the release, an access in the first
       cycle is served normally.

In test mode (scan_mode high) the synchronizers are bypassed and each reset pin drives its
domain's reset directly.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - scan_in[15:0]
     - in
     - chain inputs; chain k starts at scan_in[k]
   * - scan_out[15:0]
     - out
     - chain outputs; chain k ends at scan_out[k]
   * - scan_en
     - in
     - shift enable (SE of every scan flop); 0 in ``func``
   * - scan_mode
     - in
     - test mode: opens every clock gate and bypasses the reset synchronizers; 0 in
       ``func``

Sixteen chains of SDFH flops are stitched by location after global placement
(``flow/place.tcl``), chains 0 to 14 on clk and chain 15 on pclk, which holds the APB
domain alone. The reset synchronizer flops are not scan flops and are on no chain. An SDFH
flop has only an inverted output, and each stage takes the last one's QN, so a chain of odd
length inverts: the bit shifted in comes out inverted after as many shift clocks as the
chain has flops.

.. list-table:: Chains of run f18 (placement log), spare flops included
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverts
   * - 0, 7
     - clk
     - 1,101
     - yes
   * - 1 to 6, 8 to 14
     - clk
     - 1,102
     - no
   * - 15
     - pclk
     - 86
     - no

In release 2.0 (f15) the clk chains held 1,105 and 1,106 flops. Release 2.0.1 has 53 fewer
flops on clk, because the command port no longer has a skid register.

The chains shift in mode ``shift`` (``constraints/shift.sdc``): scan_en and scan_mode
high, rst_n and presetn held high, clk and pclk each at 10 ns (100 MHz). Every scan and
functional port then has an input budget of 4,000 ps maximum and 0 minimum and an output
budget of 4,000 ps maximum and 0 minimum against the mean arrival of its clock
(scan_in[15], scan_out[15] and the APB ports against apb_clk, the other ports against
core_clk), and the functional ports are to be held quiet by the tester. Only the shift is constrained;
capture (scan_mode high, scan_en low) has no constraints of its own. The project's scan
flush check shifts a pattern through every chain of the placed netlist this way.

The block's Liberty views are written in the functional mode. In release 1.1 chains 0, 5, 8
and 15 started at spare flops whose D is tied low, and in the shift mode the scan-input
setup of chains 0 and 15 differed from the views' by 7.2 and 3.9 ps at SS (run record of
f08). Release 1.2 moved the first function flop of each of those chains to its head by its
change, and from release 1.3 the stitching itself puts a function flop at every chain head.
2.0.1's views agree with the block's own timing within 0.2 ps on every arc checked, at SS
and FF in both modes (run f18). The views give no hold arc for the scan inputs, so hold at
scan_in is to be timed from the shift SDC view or by flat timing. A new layout orders its
chains anew, so a tester's chain description must be taken from release 2.0.1's netlist. In
shift mode scan_mode forces every clock gate on, so every flop and macro is clocked in
every cycle.

Against 2.0, the views of 2.0.1 have the same ports, pins, pin shapes, outline and
keep-out, with new values. The clock trim kept the tree as built, and the mean insertion
delays above moved by 1.1 to 11.0 ps from 2.0's (f15), which 2.0.1 does not hold. The clock
gates inside the block are not visible in the views; a view's timing is that of the
functional mode, with the gates' enables timed inside the block.

Spare cells
-----------

From release 1.1 the block carries groups of spare cells in its base layers, for a later
change in the metal and via layers alone. Each group holds four each of INVx1, NAND2x1 and
NOR2x1, two each of AOI22x1, OAI22x1 and BUFx4, one XOR2x1, one XNOR2x1, four SDFHx1 flops,
and a TIELOx1 and a TIEHIx1 that tie every spare input. Gate outputs are open. On 2.0's
outline 52 groups stand on a 29.7 um grid over the core, so that every cell of the
function is within 30 um of one, and their flops are on clk. One more group, beside the
APB pins, has its flops on pclk. The 53 groups hold 1,378 cells and 188.5 um2 (run f18),
against 76 groups and 1,976 cells on 1.4's outline. Every spare flop is on a scan chain of
its own clock, and its D is tied low, so it holds 0 in functional mode.

The spares are part of the block's netlist, LEF, Liberty and GDS. They need nothing from
the SoC: no port, constraint, clock or supply of their own. Their names start with
``spare_`` and hold the group's grid position (specification, Spare cells). A
metal-only change of the block keeps its ports, pins, pin order, outline and base layers
(metal-only change procedure), so the SoC's floorplan and bump map stay valid through
it, and only the block's routing layers and views are delivered again.

Release 1.2 was such a change, with 26 spares (run record of e01). Releases 1.3, 1.4, 2.0
and 2.0.1 are new layouts: all their spares are free, and every spare flop is on an ungated
clock. The metal-only change procedure lists the groups, which are the same in 2.0 and
2.0.1.

Bump map and supply
-------------------

The SoC's bump grid is a grid of 50 um squares, and the origin of each instance sits on one
of its points, so the squares of the grid start at the die's origin. Each square holds one
VDD and one VSS site:

* a site is a 16 um square pad on the bump layer above M9, centred 12.5 um (VDD) or
  37.5 um (VSS) from its square's lower-left corner in both x and y;
* its pad is joined by vias only to the M9 straps of its own net under the pad;
* a site is kept when its centre lies on the die and its pad, grown by 2 um of spacing,
  stays clear of the keep-out.

On the die of f18 (375.462 x 250.020 um) and its keep-out (x 150.958 to 186.958 um,
y 107.010 to 143.010 um) this gives:

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 10 32

   * - Net
     - Site centres x (um)
     - Site centres y (um)
     - Sites
     - Left out
   * - VDD
     - 12.5 to 362.5, every 50 (8)
     - 12.5 to 212.5, every 50 (5)
     - 39
     - (162.5, 112.5), over the keep-out's south edge
   * - VSS
     - 37.5 to 337.5, every 50 (7)
     - 37.5 to 237.5, every 50 (5)
     - 34
     - (187.5, 137.5), over the keep-out's north-east corner

Every kept pad lies whole on the die. 1.4's die kept 50 VDD and 39 VSS sites; the squares
past x = 350 um and y = 250 um that 1.4's die covered are gone, and with them the VDD row
at y = 262.5 um, so the strip above the last VDD row, over the bank tops, is 37.5 um deep
against 17.8 um.

Supply:

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Block pin
     - Sites
   * - VDD
     - 0.7 V nominal; 0.63 V at SS (100 C), 0.77 V at FF (0 C)
     - one pin, M9 straps over the die
     - 39
   * - VSS
     - 0 V
     - one pin, M9 straps over the die
     - 34

At the workload, SS, the block draws 99.1 mW at 1.25 GHz (f18, release 2.0.1; 98.7 mW in
2.0, 99.1 mW in 1.4, 95.2 mW in 1.3 at 1.125 GHz), about 157 mA on each rail at 0.63 V, or
on average 4.0 mA a VDD site and 4.6 mA a VSS site of this map (3.1 and 4.0 mA on 1.4's).
Of the 99.1 mW, 60 mW are the fixed figures that the power settings give the macros whatever
their activity (4 mW a bank, 1.5 mW each other macro).

The static drop is held to 3% of each rail at SS (18.9 mV). Because the bumps land on the
block's own M9 straps, with no SoC grid between, the block's measured drop is the whole
on-die drop, and the SoC's budget ends at the bump. In f18 the drop is 0.73% on VDD (4.58
mV) and 1.09% on VSS (6.88 mV), worst at the supply pins of the code-block register files
on the south edge (u_cbbuf.g_slice[1] and g_slice[2]). Over the bank tops, north of the
last VDD row, it is 1.01 mV on VDD and 0.86 mV on VSS (run record of f18). In 2.0 (f15) it
was 0.72% and 1.09%, in 1.4 (f13) 0.74% and 1.09%, and in 1.2 (e02), with every macro
clocked in every cycle, 1.66% and 2.49%.

Keep-out
--------

The keep-out of the process and temperature monitor is 36 x 36 um, centred at 45% of the
die's width and half its height: x 150.958 to 186.958 um and y 107.010 to 143.010 um in
f18. Inside the block it is blocked for placement and for routing on every layer from M1 to
M9, the M8 and M9 straps stop around it, no bump pad comes within 2 um of it, and the two
banks beside it face it across gaps of 23.148 um (west) and 8.034 um (east). A mirrored instance would move it
(Orientation).

The abstract LEF that ``flow/final.tcl`` writes (``write_abstract_lef
-bloat_occupied_layers``) covers the whole die on M1 to M9, the keep-out included. Until the
abstract leaves the keep-out open, the monitor's placement and its wiring into the keep-out
have to be checked against the layout rather than the abstract.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the block
     - SoC over the block
   * - M1 to M7
     - signals; pins on M4 and M6 on the west and east edges, M5 and M7 on the south edge
     - no routing; reach each pin from outside its edge, on the pin's layer
   * - M8, M9
     - power only: the VDD and VSS grid, wide straps on both
     - no routing
   * - bump layer (above M9)
     - the pads of the bump map
     - the pads and their vias to M9 only

The SoC routes nothing over the block on M1 to M9. Signal pins are 24 nm wide on M4 and M5
(84 nm deep) and 32 nm wide on M6 and M7 (69 nm deep), at the die edge.

Pin order
---------

``doc/pin_order.csv`` lists every signal pin with its direction, edge, layer and position,
sorted by edge and by position along it (``make pin-order-doc`` writes it from the routed
DEF, here f18's). Release 2.0.1 keeps 1.4's order along each edge and each pin's edge,
layer and direction, which ``doc/pin_order_1.4.csv`` records and ``make pin-order-kept``
compares. The floorplan creates every pin from ``doc/pin_places.csv``, which
``scripts/repack_pins.py`` writes from 1.4's table (``doc/pin_places_1.4.csv``): each
interface moves as a whole, in steps of the pin pitch, onto the band's part of its edge.
``make pin-places`` compares the routed pins and die with the table, and the routed pins of
f18 have the positions of ``doc/pin_order.csv``. Positions run from the die's
lower-left corner: y on the west and east edges, x on the south edge.

.. list-table:: Pins by interface, run f18 (``doc/pin_places.csv``)
   :header-rows: 1
   :widths: 16 16 9 14 22 23

   * - Interface
     - Pins
     - Edge
     - Layers
     - Span along the edge (um); 1.4
     - Facing
   * - ingest
     - 148: 147 in, ingest_tready out
     - west
     - M4 87, M6 61
     - y 51.420 to 77.340; 1.4: 79.260 to 105.180
     - L2 block
   * - commands
     - 66: 65 in, cmd_ready out
     - west
     - M4 38, M6 28
     - y 14.352 to 37.020; 1.4: 26.064 to 48.732
     - L2 block
   * - events
     - 34: event_tready in, 33 out
     - west
     - M4 19, M6 15
     - y 11.600 to 13.404; 1.4: 21.968 to 23.772
     - L2 block
   * - output stream
     - 163: out_tready in, 162 out
     - east
     - M4 97, M6 66
     - y 43.728 to 74.172; 1.4: 70.224 to 100.668
     - interleaver
   * - APB
     - 83: 49 in (pclk and presetn among them), 34 out
     - south
     - M5 47, M7 36
     - x 138.108 to 148.476, as 1.4
     - south
   * - core clock and reset
     - clk, rst_n: in
     - south
     - clk M5, rst_n M7
     - x 184.764 (clk), 190.672 (rst_n); 1.4: 206.268, 212.176
     - south
   * - scan
     - 34: scan_in[15:0], scan_en, scan_mode in; scan_out[15:0] out
     - south
     - M5 20, M7 14
     - x 83.280 to 136.016, as 1.4
     - south

The west pins span 65.7 um on 2.0's band edge of 79.1 um, against 83.2 um on 1.4's. The
clock and reset pins keep their offsets from the die's centre.

Within an interface the pins of the edge's two layers interleave, each layer's pins two
tracks apart (0.096 um on M4 and M5, 0.128 um on M6 and M7), so the spans are short: the 34 event pins take 1.8 um and the 83 APB pins
10.4 um. The supply pins VDD and VSS are the M9 straps over the die (Bump map and supply)
and are not in the table.

The west edge faces the L2 block, the east edge the interleaver and the south edge the
south of the SoC. All west and east pins lie in the logic band along the south edge, below
the page-store banks; the north edge has none.
