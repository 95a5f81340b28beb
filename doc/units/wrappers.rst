Reset synchronizer, bit synchronizer and clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three small modules carry the cells and flops that synthesis, scan insertion and the
crossing check must treat apart from the logic: ``reset_sync``, ``sync_2ff`` and
``clock_gate``. Every unit instantiates them by the ports below and contains no such
structure of its own, so each kind can be found by its module or flop names and changed
in one place.

reset_sync
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk
     - in
     - clock of the domain
   * - arst_n
     - in
     - reset pin, active low, asynchronous
   * - test_mode
     - in
     - scan_mode at the top
   * - rst_n
     - out
     - synchronized reset of the domain

Two flops (``stage1_q``, ``stage2_q``) are cleared asynchronously while arst_n is low and
shift in a one after it rises, so rst_n falls as soon as arst_n falls and rises at the
second clk edge after arst_n rises. rst_n is held low for at least two clk edges, also
when arst_n is low for only a fraction of a cycle. In test mode rst_n is arst_n, so the
reset pin controls every flop of the domain during scan. The block has two instances,
``u_core_rst`` on clk and ``u_apb_rst`` on pclk. Synthesis maps both flops to
DFFASRHQNx1_ASAP7_75t_R. The test-mode selection is built from two kit cells (an
INVx1_ASAP7_75t_R and an AO22x1_ASAP7_75t_R), and synthesis keeps the module whole, so arst_n
reaches only the two flops and the AND arm that test_mode = 0 closes. A multiplexer left to
synthesis became an OA222 with arst_n on a redundant input, which the crossing check cannot
cut by case analysis.

sync_2ff
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk
     - in
     - clock of the receiving domain
   * - rst_n
     - in
     - synchronized reset of the receiving domain
   * - d
     - in
     - level from the other domain, driven by a single flop
   * - q
     - out
     - d after two clk edges

Two flops in series (``stage1_q`` feeds only ``stage2_q``), with a synchronous reset to
zero from the receiving domain. A user must allow for q reading zero during the two edges
after that reset whatever d is. The block has three instances, all in ``apb_regs``
(``u_req_sync``, ``u_ack_sync``, ``u_ready_sync``).

clock_gate
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk
     - in
     - clock
   * - en
     - in
     - enable, sampled while clk is low
   * - test_en
     - in
     - forces the clock on, scan_mode at the top
   * - gclk
     - out
     - gated clock

The module instantiates the PDK's integrated clock gate ICGx1_ASAP7_75t_R directly (ENA =
en, SE = test_en), so synthesis keeps it as it is. gclk follows clk in every cycle whose
enable is high when clk rises, and pulses are never cut, because the cell's latch is
transparent only while clk is low. Simulations outside sign-off read the PDK's own model
of the cell in place from
``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``, which the
simulator's common file list in ``tools/checks/`` supplies with the time scale. That file
sets a time scale, so a Verilator build that reads it needs ``--timescale`` for the
project's modules, which set none.

Scan
^^^^

The flops of ``reset_sync`` and ``sync_2ff`` are the only flops left out of the scan
chains. Those of ``reset_sync`` have an asynchronous reset, and ASAP7 has no scan flop
with one. Those of ``sync_2ff`` stay plain so that each first stage feeds only its second
stage, as the crossing check requires. After synthesis their names end in
``stage1_q$_...`` and ``stage2_q$_...`` under the instance (for example
``u_apb.u_req_sync.stage1_q$_SDFF_PP0_`` and ``u_core_rst.stage2_q$_DFF_PN0_``), and no
other register in the design has stage1_q or stage2_q in its name, so the patterns
``*stage1_q*`` and ``*stage2_q*`` select exactly these ten flops. Clock gates are not
scan cells, and test_en holds them open in shift mode.

Verification
^^^^^^^^^^^^

``tb/units/wrappers_tb.sv`` (file list ``tb/units/wrappers_tb.f``, with the PDK's cell
model) checks that rst_n falls without a clock edge, rises at the second edge and not the
first, passes arst_n in test mode and holds the domain in reset when test mode ends with
no edge since arst_n rose. It checks the two-edge delay of ``sync_2ff`` and that its reset
clears both stages. For ``clock_gate`` it counts gated edges with en low, en high and
test_en high, and checks that an enable raised or dropped while clk is high changes
nothing until the next cycle and that gclk is never high while clk is low. It ends with
UNIT PASS (42 checks) in the simulator and in Verilator 5.046 (``--binary --timing``). The
``apb_regs`` testbench also runs both ``reset_sync`` instances and the three
synchronizers in every reset case.
