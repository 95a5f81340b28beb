Design review
=============

The plan was reviewed against the requirements before any design work, by readings that
took no part in writing it: one on ordinary operation, one on limits, errors and mode
changes, and one on the budgets. A second review of the plan followed. Each row below was
shown with a worked case. The fix is in the plan, the specification or the interface
specification, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With one buffer read a cycle feeding every engine and rows grouped in row order,
       a base-graph-1 block at Zc = 384 needs 233 reads at E = 2 against 320/2 + 40 = 200.
     - high
     - Core parity and columns 0 and 1 held in registers; the generator derives the count
       under the real schedule, and E is chosen only among values within 320/E + 40.
     - generator's derived count (encoder section of the specification); bench figure
       cb_cycles against the goal
   * - DR-02
     - After the core pass p0 to p3 had no store, yet 20 extension entries use columns 22
       to 25 and the buffer's write port belongs to the segmenter.
     - medium
     - A 4 x 384-bit core-parity register with a path into the engines.
     - encoder unit bench at several lifting sizes of both graphs; bench runs of every RV
   * - DR-03
     - RV2 and RV3 wrap and need columns and core parity again after the wrap; parity
       produced once leaves the rate matcher waiting or sending wrong bits.
     - high
     - Parity rows in circular order from k0's row, a second systematic pass after the
       wrap, core parity from its register, and a buffer half released only after the
       rate matcher's last bit.
     - bench run of RV0 to RV3 with the wrap and with repetition
   * - DR-04
     - The rate matcher drained the engines' read register at 128 bits a cycle, stalling
       the core pass; at E = 1 on base graph 1 the chain deadlocked at row 4.
     - high
     - The rate matcher has its own holding register and read slots; cb_cycles is
       measured at RV0 and rate 1/2.
     - workload run; encoder unit bench at E = 1 and E = 3
   * - DR-05
     - The output bus was planned at 146 bits but its ports total 162; the write broadcast
       needs 156 + 11 + 3 bits.
     - low
     - Widths corrected in the bus plan.
     - routed-layer script, which must find every bit
   * - DR-06
     - A registered ingest_tready with a synchronous reset lets the L2 complete a beat at
       the edge after rst_n falls, and the beat is lost; cmd_ready alike.
     - high
     - Every handshake output gated by its domain's reset synchronizer output.
     - core-reset bench run with an assertion that no handshake completes at or after the
       reset edge, and an access in the first cycle after release
   * - DR-07
     - Toggle bridge halves reset apart: a core reset repeats the last access, a core reset
       during a write ends with PREADY and no error, an APB reset makes a phantom read.
     - high
     - Four-phase request and acknowledge with idle reset values, each side waiting for the
       other's level to be low after its reset, and a synchronized core-ready level that
       ends every access with PSLVERR while the core is in reset.
     - bench runs of each reset alone in mid-access; APB unit bench
   * - DR-08
     - Eviction of a block being encoded lets a new block overwrite its pages, and the
       transmission carries the wrong payload.
     - high
     - Busy processes, eviction of idle blocks only, pages reserved at the descriptor,
       deferred release, expiry and re-ingest.
     - Murphi models; bench run with the store full while a transmit is in flight and a
       release during encode
   * - DR-09
     - A block needing 417 pages made the plan evict everything and deadlock.
     - high
     - Page count at the descriptor; a block over 256 pages is dropped to its tlast with
       one oversize event; the largest TBS is stated.
     - bench run with an oversize block followed by a normal one
   * - DR-10
     - After a core reset alone the L2 resumes mid-packet and payload is decoded as a
       descriptor; the output packet in flight is left open; the MAC is not told.
     - high
     - Start-of-packet flag with resynchronization, first-beat flag in out_tuser, a
       core-reset event first after the clear, and an empty-process event.
     - core-reset bench runs in mid-ingest and in mid-output
   * - DR-11
     - Top-aligned R0 banks put every clock pin 165 um above the band, giving about 168 ps
       of clock slew against 60 ps.
     - high
     - Banks mirrored (MX and R180) so clock, address and control pins face the band.
     - clock check of the routed sign-off run; orientation check of the floorplan script
   * - DR-12
     - A 13.69 um strip beside the outermost bank was open to cells but too narrow for
       taps.
     - medium
     - Outermost banks flush with the core edges; every open region under 14 um beside a
       macro blocked; pins on the band's part of the edge.
     - early tap check in CI; placement check of the sign-off run
   * - R2-1
     - Limited-buffer rate matching was missing: with N_ref = 12,611 (TBS_LBRM 638,984,
       C = 76, Zc = 384), RV2 must start at 6,144 and wrap at 12,611, not start at 12,672.
     - high
     - N_ref in the descriptor; N_cb = min(N, N_ref) for k0 and for a wrap at any bit, in
       the RTL and in the reference model (TS 38.212, sections 5.4.2.1 and 7.2.5).
     - reference-model test of the worked case; bench run with nref and a wrap inside a
       column
   * - R2-2
     - A release arriving while a new block of the same process is being ingested deleted
       the new block.
     - high
     - New-data indicator in the descriptor, process table, transmit and release; a
       release or transmit whose ndi does not match is dropped with a stale-ndi event.
     - bench command run with a release during ingest of a new block
   * - R2-3
     - One deadline set at ingest could not order transmissions and bound the block's
       lifetime at once.
     - high
     - Air deadline per transmit command orders the queue; the descriptor's field is the
       block's expiry.
     - bench command run on deadline order and expiry
   * - R2-4
     - Grouping parity rows by column overlap conflicts with sending them in circular
       order, and one core pass cannot fill four accumulators with two engines.
     - high
     - Groups of rows consecutive in sending order; ceil(4/E) core passes; the count
       rederived under that schedule before E is chosen.
     - generator's derived count; encoder unit bench cycle count; workload cb_cycles
   * - R2-5
     - An APB reset alone after an odd number of toggle-bridge accesses made the core see
       a new request and repeat an access.
     - high
     - Four-phase handshake with idle reset values (as DR-07).
     - APB-reset bench run after an odd and after an even number of accesses

A third reading reviewed the specification after the second review's fixes. Its faults:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A transmit queued for a block that then fails its CRC waits for good; its process
       stays busy and the next descriptor for it stops ingest.
     - high
     - Transmits queued for a dropped block are dropped with an empty-process event each.
     - bench command run: transmit during ingest of a block that fails its CRC
   * - R3-2
     - A transmit for a block whose descriptor waits for admission is lost, or makes the
       process busy and deadlocks the admission.
     - high
     - Commands naming that process wait at the command port until the descriptor is
       admitted.
     - Murphi models; bench command run: transmit while the descriptor waits for pages
   * - R3-3
     - A core reset just after the core raised the acknowledge lets the APB access end
       OKAY with cleared read data.
     - medium
     - The bridge's held read data and error flag have no reset.
     - core-reset bench run in mid-access; APB unit bench
   * - R3-4
     - A true N_ref above 65,535 (C = 11 at TBS_LBRM 638,984) is truncated to a wrong N_cb.
     - medium
     - The MAC sends min(N_ref, 65,535), which gives the same N_cb because N is at most
       25,344.
     - interface rule; reference-model test of the clamp
   * - R3-5
     - The outcome was open where a process's own idle block meets eviction, where a
       deferred release meets expiry, and where the nearest deadline's block is still
       being ingested.
     - medium
     - Own idle block released before the shortfall is computed; one free with the
       expired event only without a waiting release; the nearest stored deadline served.
     - control unit bench; bench eviction run
   * - R3-6
     - The stated largest TBS (786,408) is not a TS 38.214 size and splits into unequal
       code blocks.
     - low
     - The largest sizes within 256 pages (770,808 and 770,568) and the next ones
       (786,568 and 786,576, oversize) stated.
     - bench oversize run
   * - R3-7
     - The 300-cycle expiry bound ignores event back-pressure.
     - low
     - Bound stated as 300 cycles plus the cycles in which the event FIFO is full.
     - control unit bench
   * - R3-8
     - The unsigned eviction key ranks an expired block as the farthest from expiry.
     - low
     - Signed key, expired blocks first; the expiry must lie within 511 slots.
     - control unit bench
   * - R3-9
     - Any redundancy version can wrap several times, not only RV2 and RV3 once.
     - low
     - Stated, and tested with three passes.
     - bench run of the RVs with repetition
   * - R3-10
     - The east bank positions left channels of 11.67 and 12.66 um.
     - low
     - Positions corrected; the floorplan script computes them.
     - floorplan check in CI
   * - R3-11
     - Mouth 2 lies about 46 um from its banks, and its read wire is about 213 um.
     - low
     - Stage budgets corrected; repeaters in the gaps beside the keep-out.
     - slack check of the routed sign-off run
   * - R3-12
     - The read gather needs four flags a mouth, not two.
     - low
     - Bus plan text corrected.
     - bus-latency bench; routed-layer script
   * - R3-13
     - South-edge pins were planned on the horizontal layers M4 and M6.
     - low
     - South pins on M5 and M7.
     - floorplan check in CI

Checked and found sound in the same readings: page-store geometry, lane-group writes with
one skid a mouth, the read latency of 5 and the write latency of 3 or 4, the store's read
rate against the segmenter's need, the smallest block (24 bits, base graph 2, Zc = 7),
the core outline and the fit of the bank field, pin counts per edge, stage timing at the
slow corner, port budgets, routing capacity in the channels and the band, static drop
near 2% at the planned feed pitch, scan chain lengths, and the bound on held APB data
into the core.

After the first full layout the outline was fixed at RTL freeze and the bump model was
replaced by the SoC's bump map. A further reading of the changed plan found these faults:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BM-1
     - A 16 um pad drawn on M9 would cover straps of both nets, which repeat every 12.5 um
       in pairs 3.6 um apart, and short them.
     - high
     - The pad is on the bump layer above M9 and is joined only to the M9 straps of its
       own net that it covers. The M9 straps stand in groups of four under the pads of
       their net.
     - the source generator on the routed DEF, which refuses a feed point on no strap of
       its net or on another net's strap; sign-off's IR check on that list
   * - BM-2
     - The die is not a whole number of 50 um squares: VDD pads at x 412.5 reach past the
       die, VSS sites at x 437.5 and y 287.5 lie off it, and the east bank's corner is
       about 50 um from its nearest VSS pad. With abutted instances the map would shift
       from one instance to the next.
     - medium
     - A site is kept when its centre lies on the die, and each instance's origin sits on
       the SoC's 50 um bump grid (integration notes).
     - IR run on the kept sites, with the east bank's supply pins in its report
   * - BM-3
     - Taken by centre alone, the VDD pads at (162.5, 162.5) and (212.5, 162.5) clip the
       keep-out's north corners.
     - medium
     - A site is dropped when its pad, grown by 2 um, touches the keep-out. Worked on the
       final outline this drops five sites, since the VDD pads at y 112.5 also come within
       1.6 um of the keep-out's south corners.
     - the source generator's own check, seen to refuse a site forced over the keep-out
   * - BM-4
     - The register files' supply pins near y 16 are 9 um from the old pad centres but
       21.5 um below the new VSS pads, so the old drop figure no longer describes the
       failing rail.
     - high
     - The drop is judged on the new map, and the grid over the register-file row is
       designed to it.
     - IR runs on the new map before and after the grid change, with the drop map
   * - BM-5
     - A goal on die area alone admits a 450 x 260 um die or the earlier 396 x 264 um core
       at 52.5% utilization, and a netlist change such as E = 2 would run the fixed outline
       at 49.8% without notice.
     - medium
     - The outline's width and height are floorplan settings, the floorplan check holds
       the die to them exactly, and the floorplan stops when the netlist is more than one
       point off 48% in the outline.
     - floorplan check in CI, seen to refuse a 450 x 260 um die

Release 1.1 adds spare cells to the base layers. One reading of the spare-cell plan and the
metal-only change, against the requirements and the whole plan, found these faults:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The APB domain is the APB slave and the bridge's APB half, well under 100 um2, so a
       30 um grid puts a group centre in it with a probability of 0.11 to 0.25. A new
       APB-side state bit then finds no pclk flop, and rewiring a clk spare onto pclk puts
       a pclk flop on a clk chain.
     - high
     - One extra group beside the APB pins, with its four flops on pclk and the APB chain.
       Every grid group takes clk.
     - placed-design check (the APB group within 30 um of every APB-domain cell, its flops
       on pclk and the APB chain), with faults spare_apb_group_far and
       spare_flop_on_gated_clock; scan flush in shift mode
   * - SP-2
     - Groups inserted before global placement re-place, re-stitch, re-clock and re-route
       every cell, so only the floorplan of 1.0 survives, and every figure and view
       changes.
     - medium
     - 1.1 is a fresh layout of the frozen netlist whose every figure and view is earned
       again. Pins, pin order and outline are held by the pin-order comparison and the
       floorplan check, and 1.0.1 is rebuilt from its own commit.
     - make signoff of 1.1 from a clean checkout; make pin-order on the 1.1 layout; the
       floorplan check
   * - SP-3
     - With unnamed drives one NOR2xp33 stage and 30 um of wire cost about 137 ps at SS,
       so a gated enable added to a register grows its path by 140 to 200 ps and most
       changes could not close.
     - medium
     - x1 LVT gates (about 50 to 65 ps a stage), and the worst setup slack of each band
       region in both modes in the 1.1 run record.
     - the 1.1 run record's slack by region; the change's own sign-off
   * - SP-4
     - The 30 um claim held only in the band. A repeater in the corridor round the
       keep-out could be about 174 um from a group, and band macros cover grid points with
       no rule for moving them.
     - low
     - The grid covers the bank field's open regions, a point on a macro or blocked
       region moves to the nearest position in its own grid cell, and a placed-design
       check fails any function cell over 30 um from a group centre.
     - placed-design check in CI, with fault spare_corner_group_dropped
   * - SP-5
     - No clock leaf exists at insertion, a spare on a gated net cannot hold a sticky bit
       while its gate is off, and SDFH has no Q to rewire.
     - low
     - Spare clock pins join the ungated clk or pclk net at insertion and clock tree
       synthesis builds the leaf. A change rewires D and QN, and only gate outputs are
       left open.
     - placed-design check (clocks traced to the port through buffers only, every spare
       flop on a chain of its domain), with faults spare_flop_on_gated_clock and
       spare_flop_off_chain; scan flush

Found while building 1.1:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-6
     - The plan held that the 30 um rule finds a moved or dropped group. With Manhattan
       distance the four neighbours of a missing interior centre stand one pitch from it
       and cover its whole grid cell, so dropping group 03_01 leaves every cell within
       30 um.
     - medium
     - A second rule: every grid cell with room for a group holds one, and every group
       centre lies in its own grid cell. The insertion comparison finds a group moved
       after insertion.
     - faults spare_group_dropped and spare_moved of the placed-design check
   * - SP-7
     - At exactly 30 um pitch the points fall off the site and row grid, and a group must
       also step round tap cells, so its centre sits up to a few tenths of a micron off
       its point and the worst interior point passes 30 um.
     - low
     - The pitch is 550 sites and 110 rows (29.7 um), with points on site edges and row
       boundaries, and each row of a group is centred within two sites.
     - the 30 um rule of the placed-design check on the 1.1 layout
   * - SP-8
     - SDFHx1 and XOR2x1 have M2 shapes, and groups laid over the grid's M2 via pads
       under the M3 straps failed the detailed placer's blocked-layer check (148 flops in
       every second grid column).
     - low
     - The spare stage reads the via pads by query, and a row's cells may stand in any
       rotation of their order so that those cells fall between the pads.
     - the detailed placer's check in every later stage

Release 1.2 is the first metal-only change on the 1.1 layout. One reading of its plan,
against the requirements, the whole plan, the 1.1 RTL of the APB registers, the metal-only
change procedure, the 1.1 run record and sign-off's own help, found these faults. The
change stages and targets named in the last column stand in release 1.2's commit
(6a59566); the main line has folded the change into its sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - A core reset asserted while the core performs a write to ECC_CORRECTED with an
       increment of 12 present: the RTL's reset branch gives 0, but "old next state OR
       (clear AND increment)" gives 12, because the old next state carries the reset and
       the new term does not. Equivalence fails on all eight changed registers.
     - high
     - The new term is clear AND rst_n AND increment bit. In the netlist each counter's
       term is a NAND2 of the synchronized reset and the net that is high while the
       counter is cleared or reset.
     - the deposit variant's one-cycle reset in the write cycle; sign-off's equiv and
       rtl checks on the changed netlist
   * - MO-2
     - With rtl/ at 1.2, the design file, the Makefile and the 1.1 configuration would
       synthesize 1.2 as the base, and the 1.1 rtl check and gate-level simulation would
       fail.
     - high
     - rtl/, tb/, the design file, the flow and the 1.1 configuration stay 1.1's. The
       RTL and testbench edits are patches in eco/, applied by make to a copy under the
       build folder, and the change's configuration has its own design file.
     - make signoff from a clean checkout, which rebuilds the 1.1 base and then the
       change; equiv and rtl against the patched copy
   * - MO-3
     - The new OR sits after the counters' saturating sum, apb_regs' critical path, the
       centre region's worst setup slack in 1.1 is +40.2 ps, and an OR from the spares
       costs two x1 stages, 50 to 130 ps with wire. No slack at those D pins was shown.
     - high
     - The slack at each changed register's D pin is reported on the 1.1 database with
       its SPEF, and a trial connection is timed before the change stage runs. An item
       that cannot close is left out.
     - the feasibility stage (make eco1-feasibility) and its table in the 1.2 run record;
       the change's sign-off timing
   * - MO-4
     - Swapping the first two flops of chain 0 puts another spare flop at the head, so
       the views check on scan_in[0] would still fail. The scan flush does not check
       which flop is first.
     - medium
     - The first function flop of each chain that starts at a spare flop, found by query
       in the chain order, moves to the head. The query finds four such chains (0, 5, 8
       and 15), not two.
     - the views check on 1.2's views; the scan flush through the new chain order
   * - MO-5
     - One row read corrects at most three lanes at the ports, so increment bits 2 and 3
       of ECC_CORRECTED are reached only by deposit, and gate-level simulation never
       drives the new gates on those bits.
     - low
     - Counts of 4 to 12 meeting a write are tested only in the deposit variant and the
       unit bench on the patched RTL. The netlist's bits 2 and 3 rest on equivalence.
     - the deposit variant and the APB unit bench on the patched RTL; sign-off's equiv
   * - MO-6
     - The digests of 1.1's synthesized netlist, final DEF, final netlist and SPEF that
       the base comparison needs were recorded nowhere.
     - low
     - The digests are recorded from a rebuild of the released commit, committed in
       eco/base_1.1.sha256, and make compares the rebuilt base with them before any
       change stage.
     - make eco1-base-check in make signoff, with fault base_altered

Release 1.3 lowers the power at the workload on a new layout of 1.2's function. One reading
of its plan, against the requirements, the whole plan, the RTL and macro models as built,
the macros' Liberty, the integration notes and sign-off's own help, found these faults:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The SoC balances its boundary registers to the block's mean insertion delay (309.8
       ps at SS and 190.5 ps at FF on the core clock), while the port budgets count from
       the block's own mean, so a new tree whose mean moves goes unseen by the block's
       sign-off. A mean 20 ps later at SS leaves the L2 block 380 ps of its 400 ps output
       share.
     - high
     - The mean insertion delay of each clock stays within 10 ps of 1.2's at SS and FF. A
       stage after routing sizes the root and leaf buffers to hold it, and the
       integration notes and Liberty views give 1.3's figures.
     - the clock report (make clock-report, among the project's sign-off checks, which
       fails beyond 10 ps) and its self-test; the views check
   * - PR-2
     - A register bank gated by its load enable alone never sees an edge during a reset of
       its domain, so a bank with a synchronous reset (SCRATCH written with 0xA5A5A5A5,
       then a core reset alone) would keep its value.
     - medium
     - A gated bank with a synchronous reset is enabled by its load enable OR the
       inverted reset. The banks gated in 1.3 (schedule queue and event FIFO entries)
       have no reset, and their valid bits and pointers are not gated.
     - the core-reset unit bench with every gated bank loaded beforehand (ctrl_reset);
       the bench's reset runs; the four-state reset check on the final netlist
   * - PR-3
     - The power check's per-instance file gives a register file's two clocks as one
       figure of about 6 mW, so the read and write gates cannot be judged pin by pin.
     - low
     - Each macro clock pin's share is derived from the workload's activity, as its
       edges times 2.69 pJ.
     - the power breakdown (make power-breakdown) and its self-test, in the 1.3 run
       records

Found while building 1.3:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-4
     - The pin placer follows the netlist: laid out with the folded sources, the floorplan
       moved 469 of 530 pins from 1.2's places (run b02).
     - high
     - The floorplan creates every pin from the committed table of 1.2's pins.
     - the pin comparison (make pin-places) and its self-test on a moved pin
   * - PR-5
     - scan_mode stays under case analysis through every electrical repair and gets no
       buffer tree, so nine clock-gate test enables saw 369 ps of slew against 320 (run
       b02); the new gates made it worse.
     - medium
     - scan_mode is freed for each electrical repair.
     - sign-off's electrical check
   * - PR-6
     - ICGx2 gates on the 25 fF macro clock pins gave 118 to 130 ps of slew at SS and
       arrivals up to 89 ps after the registers' mean (trial t01).
     - medium
     - ICGx8DC gates, fed from the leaf-level net whose driver is nearest the pin.
     - the clock report's macro pin rows; the views' slew limit at TT

Release 1.4 closes 1.3's function at 800 ps on a new layout. One reading of its plan,
against the requirements, the whole plan, the locked limits, sign-off's own help, the bus
plan and stage budgets, the interface specification, the constraints, the event port's RTL
and the run records of 1.1 to 1.3, found these faults. No timing run at 800 ps existed then,
so its slacks were estimates from the Liberty tables and earlier records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - A fallback released at the shortest period that signs off, with the 800 ps goal
       still listed, gives SIGNOFF OPEN, which the release run refuses; a layout at
       0.83 ns is also not the SoC's 1.25 GHz part.
     - high
     - A miss after three attempts stays listed with its best figure and limiting paths,
       the hand-off comes from the best 800 ps database, the README says that 1.4 is not
       signed off at 1.25 GHz, and 1.3 stays the signed-off release. No slower grade is
       made.
     - the release run on the release commit; the README's status table
   * - SG-2
     - With event_tready registered first, a beat accepted at edge k is still offered at
       k+1 and is sent twice on a second tready, and the only protocol-correct registered
       form drops tvalid after every beat, which turns 132 beats a code block on
       out_tready into at least 264 cycles against 246.
     - medium
     - A ready input is never registered first. Both next states come from registers with
       the ready input as the last select, and the output data gate's enable is budgeted
       on its own (ICG enable setup at SS about 57 to 62 ps).
     - the unit benches event_port_tb and rate_match_tb with ready toggling every cycle
       and stalled, and stream-ready-selftest (ready fed one cycle late must fail); the
       bench's back-pressure runs; sign-off setup and gating checks on event_* and out_*
   * - SG-3
     - An SDFHx1's clock-to-output at FF is 10 to 12 ps shorter in SLVT than in RVT, and
       1.3's worst hold (+9.4 ps) runs from a flop's output to its neighbour's scan
       input, so every launching flop moved to SLVT makes that hold negative.
     - low
     - Flops stay RVT unless their own clock-to-output is on a failing path, and hold at
       FF in both modes and the hold-buffer count are read after each threshold run.
     - flow timing at FF in both modes after each run (make path-classes); sign-off hold
       items

Found while building 1.4:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-4
     - The macro gates join the net above a leaf after the tree is built, so the tree
       builder sized those nets' drivers without them. A BUFx4 driving the gates of banks
       8 and 9 and their 40 um of wire gave 65.8 ps of slew at their clock inputs at TT
       against 60 ps (run f10, stopped at the views).
     - medium
     - Every feed net's driver is raised to at least BUFx12f once the gates are joined.
     - the views stage's clock pin slew bar at TT, gate inputs included; sign-off's clock
       slew item
   * - SG-5
     - The netlist synthesized at 800 ps failed the four-state reset check: after the clear,
       event_tvalid and out_tvalid were unknown (run f11). The scheduler's win_eligible was
       taken through the comparator's select over the unknown deadlines of empty queue
       entries, which the RTL's if statement hid and 1.3's netlist happened to mask.
     - medium
     - The winner's bit 10, the eligibility, is written as the AND of both sides at every
       level of the minimum, which is the same value in every known state.
     - the four-state check on the synthesized and placed netlists (xcheck-netlist) and its
       fault entry; equivalence
   * - SG-6
     - At 0.8 ns the held bench's reset_core run asserts rst_n 0.5 ns after a pclk edge,
       exactly on a clk rising edge (8138.8 ns), and its port monitor samples the handshake
       outputs in that time step, before the reset synchronizer's clear takes effect. It is
       the run's only error, in Verilator and in the simulator, on the RTL and both
       netlists, and the run passes at 0.8888 ns. Coverage and the mutant baseline need
       every run to pass (run f11).
     - high
     - The held bench of release 1.4 asserts rst_n 0.45 ns after the pclk edge, so it falls
       350 ps after or 50 ps before a clk rising edge at 0.8 ns and never on one at
       0.8888 ns. The design is unchanged, since a reset asserted on a clock edge has no
       defined outcome.
     - the held bench's reset_core run on the RTL and both netlists, with coverage and
       mutants, in make signoff (run f13); reset-gate-selftest (ingest_tready without its
       reset gate)

Release 2.0 places 1.4's design on a compact outline. Its plan was read against the
requirements, the whole plan, 1.4's documents and the macros' sizes before any layout at
the new outline existed, so the figures were recomputed from geometry:

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CO-1
     - At the derived die width of 375.40 um bank 5 stands exactly 8.000 um from the
       keep-out. The core of 371.08 um is 6,871.85 sites, and a core rounded down to 6,871
       sites puts bank 5 at 7.975 um, which the floorplan rejects. A die of exactly 3:2
       under the area goal caps the width at 375.5 um, so the width alone has no margin.
     - low
     - The core is rounded up to 6,873 sites (371.142 um) and taken as 910 rows
       (245.700 um), a little under 3:2: a die of 375.462 x 250.020 um (93,873 um2) with
       bank 5 8.034 um from the keep-out. The settings are whole sites and rows.
     - the floorplan stage's keep-out gaps and the floorplan check's outline item (runs
       c01 and f15); the die_area_um2 goal of the sign-off configuration (f15)
   * - CO-2
     - The bump counts of the plan ignored the keep-out rule. The kept map is 50 VDD and
       39 VSS sites on 1.4's die and 39 VDD and 34 VSS on 2.0's, one site of each net
       dropped at the keep-out. Each site carries about 28% (VDD) and 15% (VSS) more
       current, and the strip above the last VDD row, over the bank tops, grows from
       about 18 to 37.5 um.
     - low
     - The counts are corrected and the site map is derived in the specification from
       the site script; the first IR run is read over the bank tops.
     - sign-off's static IR at SS on the new map and the sources check (f15); the
       integration notes' site table
   * - CO-3
     - The west bound of the die width was given as 339.6 um. With the die margin,
       0.45 W - 18 - 2.16 - 125.65 >= 8 gives 341.8 um. It does not bind, since the east
       bound is 375.4 um.
     - low
     - The figure is corrected.
     - the specification's outline derivation (Floorplan)
   * - CO-4
     - The specification's starting utilization of 48% needs a core of at least
       113,856 um2, a die of about 117,000 um2, so the floorplan setting of 0.48 and the
       floorplan check stop a 94,000 um2 die at about 60%.
     - medium
     - 48% is stated as the starting utilization of 1.0 to 1.4, from which 2.0 recovers
       area. 2.0 is planned at 60%, derived in the specification, and the setting, the
       floorplan check and CI take that value; the README shows both figures.
     - the floorplan stage and the floorplan check at 60% in CI and in make signoff
       (c01, f15); the README's targets table
   * - CO-5
     - Counted from the core's origin at half a pitch, the spare grid's last column falls
       just past the new core's east edge (0.108 um at the 29.7 um pitch). If such a point
       were dropped like one with no room, a cell at the east edge would lie up to 44 um
       from its nearest group, against the 30 um rule.
     - low
     - A point outside the core is treated like a blocked one and moves to the nearest
       legal place in the part of its grid cell that lies in the core; the groups 12_00
       to 12_02 stand 1.9 um west of their points.
     - the placed-design spare check at the new outline (c01, f15), and its fault
       spare_east_group_dropped, which drops group 12_01 and fails the grid-cell and
       30 um rules
