Project checks
==============

Belay-HARQ is signed off by the installed sign-off command with the configuration in
``signoff/belay_harq.toml``. The command covers the testbench runs, coverage, mutants,
equivalence of the final netlist, crossings, timing, the layout and the decks. The checks
below cover the rest: targets of the specification that the command does not measure, and
the equivalence proof that CI runs on the placed netlist. Each is run by make, fails when
it cannot run (a missing input, a tool error or a missing result line), and has a
self-test target that gives it a bad input and passes only when the check rejects it, but
for the counters' deposit bench, which was seen to fail by hand. ``make signoff`` runs the
sign-off command and then every check of ``SIGNOFF_CHECKS`` in ``scripts/checks.mk`` on the
final layout.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 14 20

   * - Check
     - What it checks
     - Bar
     - Make target
     - Seen to fail by
   * - SLVT share
     - Cells whose name ends in ``_ASAP7_75t_SL`` among the standard cells of a flat
       netlist or DEF. Fill, tap and decap cells and the macros are not counted.
     - at most 25%
     - ``check-slvt``
     - ``check-slvt-selftest``: every RVT and LVT cell of the design renamed to SLVT
   * - X after reset
     - A four-state simulation from an unknown state. Both resets are asserted at time
       zero with clk at 0.8 ns and pclk at 10 ns, released after eight pclk cycles,
       and followed by the 256-cycle clear, one APB read of STATUS and 64 more cycles.
       The control outputs are sampled at every falling edge of their own clock from the
       fourth pclk cycle of the reset to the end.
     - no control output unknown in any sample
     - ``xcheck`` (RTL), ``xcheck-netlist``
     - ``xcheck-selftest``: the reset synchronizers without their asynchronous clear
   * - Scan flush
     - With scan_mode and scan_en high and rst_n and presetn released, a pattern is
       shifted through every chain, the core chains on clk and the APB chains on pclk,
       one clock at a time at 10 ns. Each chain's pattern (0011, then 92 pseudo-random
       bits) must arrive at scan_out exactly as many cycles later as the chain has flops,
       inverted when that number is odd.
     - all 96 bits of every chain of the 16
     - ``scan-flush``
     - ``scan-flush-selftest``: the chain file with chain 0 one flop short
   * - Counters at saturation
     - The top-level testbench built with ``BELAY_TB_DEPOSIT`` and run with
       ``+test=counters`` in Verilator and in the simulator: each APB counter preset by
       deposit near 0xFFFF_FFFF, then counted past it by traffic and cleared, and clear
       writes that meet an increment (testbench manual, Counters at saturation).
     - each counter holds at 0xFFFF_FFFF, and reads zero after every write
     - ``bench-deposit``
     - by hand, with no self-test target: copies of ``apb_regs`` whose counters wrap or
       whose increment wins over a write, and a run name that does not exist
   * - Bus layers
     - The routed wire length of each planned bus, by layer.
     - at least 80% on the planned layers, and no bus without routed nets
     - ``bus-layers``
     - ``bus-layers-selftest``: the routed DEF without the nets of the codeword bus
   * - Pin order
     - Every PINS entry of the routed DEF: each signal pin's direction, die edge, layer and
       position, written to ``$(BUILD)/checks/pin_order.csv`` by edge and position along
       the edge, with a summary a line an interface. ``doc/pin_order.csv`` is the committed
       copy (``make pin-order-doc PIN_ORDER_LABEL="run NAME"`` writes it anew).
     - every entry read, every pin placed and on one die edge
     - ``pin-order``
     - ``pin-order-selftest``: the DEF with the placement of out_tvalid removed, and with
       its shape's keyword garbled
   * - Clock report
     - The rising-edge arrival of core_clk and apb_clk at the port registers of each
       interface (ingest, commands, events, output stream, APB) on the routed database with
       its SPEF, at the slow and the fast corner, one session a corner; the insertion delay
       (smallest, mean, largest) and the skew (largest minus smallest), the mean of all
       the clock's sinks, from which the port budgets count, the mean of the registers
       alone, and each of the 26 macro clock pins' arrival against that mean and slew.
     - reported from release 2.0, whose means the SoC takes from the new views; with
       ``CLOCK_REFERENCE`` set (1.3 and 1.4 held 1.3's means), each clock's mean within
       10 ps of it. Fails where an interface has no port register of its clock or a clock
       pin has no tree
     - ``clock-report``
     - ``clock-report-selftest``: an interface of scan_en alone, and the placed database,
       which has no clock tree; ``clock-table-selftest``: a reference 10.5 ps from the
       layout's own mean
   * - Pin order kept
     - The pin order of the routed DEF against release 1.4's (``doc/pin_order_1.4.csv``):
       the order of the pins along each edge, and each pin's edge, layer and direction.
     - equal
     - ``pin-order-kept``
     - ``pin-order-kept-selftest``: the first two pins of the east edge swapped
   * - Pin places
     - Every signal pin's layer and shape in database units, and the die box, of the
       routed DEF against ``doc/pin_places.csv``, from which the floorplan creates the
       pins. Release 2.0's table is written by ``scripts/repack_pins.py`` (``make
       pin-places-doc``) from 1.4's, which was recorded from the floorplan of release 1.2.
     - equal
     - ``pin-places``
     - ``pin-places-selftest``: out_tvalid one track (96 nm) further north
   * - Power breakdown
     - From a finished sign-off run: its power figures, the per-instance power by kind of
       cell and by unit, and each macro clock pin's share as its rising edges in the
       workload's activity times 2.69 pJ, with the fraction of cycles in which its access
       enable is high. The instances and the fixed macro figures must add up to the run's
       power.
     - reported; fails on any line or figure that it cannot read
     - ``power-breakdown``
     - ``power-breakdown-selftest``: the per-instance file with one field cut from a
       register's line
   * - Macro clock gates
     - The unit bench of the four SRAM wrappers: the edges at every macro clock pin
       against the access cycles, cycle by cycle, none in an idle cycle and one in every
       cycle with test_en high, a read after a 1,500-cycle idle stretch, and a write and a
       read of one register-file row in one cycle.
     - every check
     - ``test-units`` (run macro_gates)
     - ``macro-gates-selftest``: the register file's read clock held low in an access
       cycle and an edge at a bank in an idle cycle
   * - Core reset with gated banks
     - The unit bench of harq_ctrl with every gated bank loaded (32 queue entries, 16
       event FIFO entries): a core reset alone in mid-traffic, with test_en high, and in
       the cycle of a push and an event write; the sweep, the core-reset event first, no
       pre-reset event or transmit afterwards, and a command in the first cycle after the
       sweep.
     - every check
     - ``test-units`` (run ctrl_reset)
     - ``ctrl-reset-selftest``: the gate of queue entry 0 held off through the first push
       after a reset
   * - Stream ready and stream reset
     - The unit benches of the event port and the rate matcher with the stream's ready
       input toggling every cycle (in both phases), stalled for 200 to 1,000 cycles,
       random and always high: every accepted event or beat leaves exactly once and in
       order, found at its position also when neighbouring beats are equal, and tvalid
       and the data are held while ready is low. Core resets in mid-stream under toggling
       and stalled ready: the port closed in reset, no stale beat after it, and the first
       transfer after the release.
     - every check
     - ``test-units`` (runs event_port*, rate_match_ready_*, rate_match_zero_data* and
       rate_match_reset_*)
     - ``stream-ready-selftest``: each unit fed its ready one cycle late, also with equal
       data, as a unit that registered its ready input would see it; the benches' own
       reset faults (EVENT_PORT_FAULTS, RATE_MATCH_RESET_BROKEN)
   * - Scheduler order
     - The scheduler's unit bench: the only eligible transmit at every position of a full
       queue, deadline order with ties to the older, a broadcast in the cycle of a grant
       (30 cases) and random traffic against a model of the queue.
     - every check
     - ``test-units`` (run sched)
     - ``sched-selftest``: an eligibility AND that ignores one side, and a broadcast
       dropped in a grant cycle
   * - Every lifting size
     - The sign-off bench's lifting run in the simulator, on vectors written by
       ``tb/gen_cases.py --every-lifting-size``: one code block with parity bits at each of
       the 51 lifting sizes on base graph 1 and the 44 that base graph 2 reaches, against
       the reference model at the output port.
     - BENCH PASS
     - ``bench-lifting-all`` (in ``test``)
     - ``lifting-set-selftest``: lifting size 224 given set index 4; ``lifting-set-sweep``
       (outside CI) runs every one-entry change of the set table
   * - Ingest reset gate
     - The sign-off bench's reset_core run in the simulator on a copy of the top level whose
       ingest_tready has lost its reset gate.
     - BENCH FAIL with a handshake output high at an edge with rst_n low
     - ``reset-gate-selftest`` (CI)
     - it is itself the bad input; the same run passes on the design in sign-off's bench
   * - Floorplan and spare cells
     - On the placed DEF (CI) and on the routed DEF (``make signoff``): the fixed outline,
       utilization at the floorplan, the keep-out, pin sides and layers, bank
       orientations, the scan chains traced from scan_in to scan_out, routing layers, and
       the spare groups by the rules of the specification (Spare cells, Insertion and
       checks), against the groups as the spare stage wrote them.
     - every rule
     - ``check-floorplan``, ``check-floorplan-routed``
     - ``check-floorplan-selftest``: a bank turned R0, clk moved to M4 and a 450 x 260 um
       die; and eleven [[fault]] entries of the sign-off configuration, one for each spare
       rule and one that drops group 12_01 of the east column, whose grid point lies just
       outside 2.0's core, built with ``scripts/check_floorplan.py --spoil``
   * - Region slack
     - The worst setup slack at SS of the registers of each band region (west, centre,
       east and channel mouths, by register name), in each mode, on the final database
       with its SPEF, for planning a metal-only change.
     - reported; fails where a region has no timed path
     - ``region-slack``
     - by hand: a region of names that match no register stops the run
   * - Path classes
     - The endpoints below a slack (``PATH_CLASSES_BELOW``, 0 ps by default), setup at SS
       and hold at FF in both modes, by band region and class (port, macro, bus station,
       clock gate enable, logic), with each class's worst slack, TNS, cells after the
       launching register and share of net delay. ``PATH_CLASSES_DB`` and
       ``PATH_CLASSES_SPEF`` name another layout.
     - reported
     - ``path-classes``
     - not self-tested; a report, not a bar
   * - Stage slack
     - The worst setup slack at SS and hold slack at FF of each bus stage of the page
       store, from the ingest port register to the segmenter, in ``func``.
     - reported; fails where a stage has no cell or no timed path
     - ``stage-slack``
     - not self-tested; a report, not a bar
   * - Equivalence
     - The placed netlist against the RTL, with scan_en and scan_mode held low, scan_out
       taken off both sides, clk and pclk as clocks and the check for pulses on clocks
       and resets off. The run is limited to 1,200 s.
     - a proof (a difference or no answer fails)
     - ``equivalence``
     - ``equivalence-selftest``: the netlist with rst_n and presetn swapped, which must be found unequal

Release 1.2's checks of its metal-only change (used spares, rebuilt base) stand in its
released commit 6a59566. The views check, the pin places and the clock report are among
the sign-off checks from release 1.3 on.

``make checks`` runs every check but the bus layers, the pin order, the pin places and the clock report,
which need a routed database, and
``make checks-selftest`` runs the matching self-tests. The commands and options of the
simulator and the equivalence checker are in ``tools/checks/``.

Inputs
------

By default every check reads the outputs of the placement stage. Each input can be given
on the make command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``SLVT_DESIGN``
     - ``$(BUILD)/place/place.def``
     - SLVT share
   * - ``XCHECK_NETLIST``
     - ``$(BUILD)/place/place.v``
     - X after reset, netlist
   * - ``SCAN_NETLIST``, ``SCAN_CHAINS``
     - ``$(BUILD)/place/place.v``, ``$(BUILD)/place/scan_chains.tsv``
     - scan flush
   * - ``EQUIV_NETLIST``
     - ``$(BUILD)/place/place.v``
     - equivalence
   * - ``ROUTED_DEF``
     - ``$(BUILD)/final/belay_harq.def``
     - bus layers, pin order (``PIN_ORDER_DEF``)
   * - ``CLOCK_REPORT_DB``, ``CLOCK_REPORT_SPEF``
     - ``$(BUILD)/final/belay_harq.odb``, ``$(BUILD)/final/belay_harq.spef``
     - clock report (its self-test reads ``CLOCK_SELFTEST_DB``, the placed database)

The RTL runs read the files of ``design.json`` (or ``RTL_FILES``) and the macro models in
``rtl/models/``. The netlist runs read the PDK's RVT cell models in place from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, with their timing off. The PDK has no
Verilog for the LVT and SLVT cells, so ``scripts/cell_models.py`` writes a wrapper for
each around its RVT model into the build folder.

X after reset
-------------

``tb/xcheck_tb.sv`` drives every input to a known value and holds the event and output
streams ready. It runs unchanged on the RTL and on a netlist, since it uses the ports
alone.

.. list-table::
   :header-rows: 1

   * - Output
     - Sampled on
   * - ingest_tready, cmd_ready, event_tvalid, out_tvalid, out_tlast, out_tuser[15:0]
     - falling edge of clk
   * - apb_pready, apb_pslverr
     - falling edge of pclk

The event stream has no user bits, so out_tuser is the only user field checked. The read
of STATUS must end without PSLVERR and show the core ready (bit 0), so that the samples
reach past the clear. The run prints, for each output, the number of unknown samples and
the first and last time of one, and ends with ``XCHECK PASS`` or ``XCHECK FAIL``.

Scan flush
----------

``scripts/scan_flush.py`` reads the chain order that placement writes beside the placed
DEF (``scan_chains.tsv``, with the columns chain, position and instance) and the chain
count and APB chain of ``flow/settings.tcl``. It fails unless chains 0 to 15 are all
present with consecutive positions. It writes each chain's length, inversion and clock
into ``scan_chains.svh``, which ``tb/scan_flush_tb.sv`` includes. Every stage of a chain
is an SDFH flop, which has only QN, and the next stage's SI is taken from that QN, so a
chain of odd length inverts. The bit that enters a chain of N flops before clock edge k
appears at scan_out after edge k + N - 1. The testbench first runs clk alone for the core
chains and then pclk alone for the APB chain, so a flop on the wrong clock breaks its
chain.

Bus layers
----------

``scripts/bus_layers.py`` reads a routed DEF and the technology LEF of the platform. The
table at its top gives each bus of the bus plan with its planned layers and the pins
that the bus ends on: the stage registers' outputs, the macro pins and the ports. A bus
is every net at those pins together with every net joined to them through a buffer or
inverter that the layout added, and each net is counted with all its branches. Where a
bus ends on pins, the pin layers of the plan (M4 and M6) count as planned.

.. list-table::
   :header-rows: 1

   * - Bus
     - Pins
     - Planned layers
   * - ingest
     - ingest ports but ingest_tready
     - M4, M5, M6
   * - write broadcast
     - ingest head register outputs, bank write data pins
     - M6, M7
   * - read address
     - segmenter address register outputs, bank address, enable and write pins
     - M6, M7
   * - read gather
     - bank read data pins, mouth decode register outputs
     - M5, M6
   * - code-block write
     - segmenter output register outputs, register file write pins
     - M4, M5
   * - code-block read
     - register file read data pins
     - M4, M5
   * - codeword
     - encoder output register outputs
     - M4, M5
   * - output
     - rate-matcher output register outputs, output ports but out_tready
     - M4, M5, M6
   * - command
     - cmd_data and cmd_valid ports
     - M4, M5, M6
   * - process table
     - process-table SRAM pins
     - M4, M5

Pin order
---------

``scripts/pin_order.py`` reads the PINS section of a DEF statement by statement. An entry
with a keyword or shape that it does not know, a pin without ``+ NET`` or ``+ DIRECTION``, a
port without a placement, a signal pin with more than one shape or one that touches no die
edge or a corner, and a pin count other than the section's stop it with ``pin order: FAIL``
and exit status 1. The supply pins are read and checked too, and named in comment lines
instead of rows. The table's first line says that the script generated it and from which
DEF and run; its rows give pin, direction, edge, layer, the position along the edge from the
die's lower-left corner (y on the west and east edges, x on the south and north) and the
pin's centre.

Clock report
------------

``scripts/clock_report.tcl`` runs in the place-and-route tool (``$(PNR)``) on the final database, loaded as
``flow/views.tcl`` loads a corner: ``flow/corners.tcl`` with one corner, the SPEF, then
``constraints/func.sdc`` behind the tree. A port register is a flip-flop whose D pin an
interface's input reaches through logic (``get_fanout -endpoints_only``), or whose clock pin
starts a path to one of its outputs (``get_fanin -startpoints_only``); macros and clock
gates are not registers. Its insertion delay is the arrival of the rising clock edge at its
clock pin midway between the early and the late arrival, which is how the SDC's
``at_mean_arrival`` counts, so that the 5% derates cancel. The script writes one row an
interface and clock into ``$(BUILD)/checks/clock_report/CORNER.tsv``, and
``scripts/clock_table.py`` prints the two corners as one table, with each interface's
farthest register from the mean of all the clock's sinks. Those are the sinks that
``at_mean_arrival`` takes, the registers and the SRAM clock pins (the timer does not count the
SRAMs as macros); the port budgets count from their mean.

Equivalence
-----------

The reference is the RTL written as word-level cells by synthesis, without scan_out. The
netlist is copied by ``scripts/drop_outputs.py`` with scan_out turned into internal wires.
The job is written from ``tools/checks/equivalence.yaml.in`` and run from the real path of the
build folder, with its inputs in ``equivalence/`` below it and the synthesis stages in
``synth/stages`` as hints. Only a proof passes. An unknown in the RTL must be matched by
the netlist unless ``EQUIV_GOLDEN_X=dont_care`` is given, which the pass line then
names.
