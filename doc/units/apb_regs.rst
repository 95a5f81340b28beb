APB registers and bridge (apb_regs)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_regs`` is the APB3 slave of the block and the register file behind it. The slave
runs on ``pclk`` and the registers on ``clk``. Every access crosses to the core through a
four-phase handshake: the APB side holds the address, write flag and write data and
raises a request level, the core performs the access once and raises an acknowledge
level, and both levels return to low before the next access. The register map is given in
the interface specification, section APB registers.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Domain
     - Function
   * - pclk, presetn
     - 1
     - in
     - APB
     - APB clock and the APB reset synchronizer's output
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - 1, 1, 1, 12, 32
     - in
     - APB
     - APB3 request
   * - apb_prdata, apb_pready, apb_pslverr
     - 32, 1, 1
     - out
     - APB
     - APB3 response
   * - clk, rst_n
     - 1
     - in
     - core
     - core clock and the core reset synchronizer's output
   * - core_ready
     - 1
     - in
     - core
     - high once the core has cleared its tables after a reset
   * - free_pages, slot
     - 9, 10
     - in
     - core
     - STATUS fields
   * - ecc_corr_inc
     - 4
     - in
     - core
     - corrected lanes in this cycle, 0 to 12
   * - ecc_uncorr_inc, crc_fail_inc, evicted_inc, transmitted_inc
     - 1 each
     - in
     - core
     - one event in this cycle
   * - inj_arm, inj_bank, inj_bit_a, inj_bit_b, inj_double
     - 1, 4, 6, 6, 1
     - out
     - core
     - ECC_INJECT fields, straight from the register
   * - inj_done
     - 1
     - in
     - core
     - the armed injection has been written

The parameter ENGINES sets CAPABILITY bits 3:0.

Registers
^^^^^^^^^

The registers hold the fields of the interface specification and nothing else. A core
reset clears the five counters, ECC_INJECT and SCRATCH. The following details are not
visible in the map:

* A write to CAPABILITY or STATUS has no effect and ends without PSLVERR.
* STATUS bit 0 always reads 1, because no access is performed while the core is not ready.
* ECC_INJECT keeps its 18 bits as written. Bits 31:18 read as zero. The store matches no
  bank for a bank field above 11, so such a value stays armed until it is rewritten.
* inj_arm is still high in the cycle in which inj_done is high and falls at the next
  edge. The store must ignore inj_arm in that cycle (``pstore`` does).

APB side
^^^^^^^^

The APB side acts on a level, not on the setup phase. A transfer is open while apb_psel is
high and its access phase has not been completed (``apb_open = psel & ~(penable &
pready_q)``). Because APB keeps the address, direction and write data stable through the
setup and access phases, the held registers are loaded at the edge that raises the
request, which may come several cycles into the access phase. This also serves a transfer
whose setup phase fell in the last cycles of the APB reset, when the synchronized reset
was still low.

The state is the request level ``req_q`` itself. At each pclk edge at most one of four
decisions applies:

.. list-table::
   :header-rows: 1

   * - Decision
     - Condition
     - Action
   * - launch
     - req_q low, transfer open, settled, core ready seen, acknowledge seen low
     - load apb_write_q, apb_addr_q and apb_wdata_q, raise req_q
   * - refuse
     - req_q low, transfer open, settled, core ready seen low
     - pready_q and pslverr_q high for one cycle, apb_rdata_q cleared
   * - finish
     - req_q high, acknowledge seen high
     - drop req_q, pready_q high for one cycle, apb_rdata_q from core_rdata_q, pslverr_q
       from core_slverr_q
   * - abort
     - req_q high, acknowledge seen low, core ready seen low
     - drop req_q, pready_q and pslverr_q high for one cycle, apb_rdata_q cleared

"Settled" is bit 1 of ``apb_settle_q``, a two-bit register that fills with ones after
presetn is released. apb_pready and apb_pslverr are the AND of their registers with
presetn, so the port is closed from the moment the APB reset is asserted.

Core side
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - To
     - Action on leaving
   * - CORE_DONE (reset state)
     - ``core_settle_q[1]`` and the synchronized request low
     - CORE_IDLE
     - ack_q low
   * - CORE_IDLE
     - synchronized request high
     - CORE_TAKE
     - core_write_q, core_addr_q and core_wdata_q from the held registers
   * - CORE_TAKE
     - always
     - CORE_DONE
     - the access is performed, core_rdata_q and core_slverr_q are loaded, ack_q high

In CORE_TAKE the access takes effect only if ``core_ready_q`` (core_ready registered in
the core domain) is high. Otherwise nothing is written, core_rdata_q is zero and
core_slverr_q is set. An address outside the map reads zero and sets core_slverr_q.

Timing of an access
^^^^^^^^^^^^^^^^^^^

Counted from the launch edge, the core samples the request within one clk period, takes
it two edges later and acknowledges at the next edge, about four clk periods (3.6 ns). At
the block's clocks this is within one pclk period, so the first pclk edge after the
launch samples the acknowledge and pready_q is set two edges later. An isolated transfer
takes five pclk cycles (setup and four access cycles, three of them wait states). Back to
back, the launch of the next transfer waits for the acknowledge to be seen low, which adds
one cycle.

.. list-table:: Measured by the unit testbench in the simulator, seed 1
   :header-rows: 1

   * - clk / pclk (ns)
     - Wait states, isolated transfer
     - pclk cycles a transfer, eight back to back
     - Wait states, first transfer after an APB reset (worst)
   * - 0.8888 / 10
     - 3
     - 5.88
     - 6
   * - 0.7 / 13.7
     - 3
     - 5.87
     - 6
   * - 1.13 / 7.31
     - 3
     - 5.87
     - 6
   * - 0.97 / 2.57
     - 5
     - 7.38
     - 7
   * - 1.9 / 3.01
     - 6
     - 8.75
     - 8

Counters
^^^^^^^^

Each counter is two stages. The increment inputs are registered at the first edge
(``corr_increment_q``, ``event_increment_q``), and the 32-bit saturating sum is written
at the second, so the increment logic is isolated from the units that drive it, which
are placed away from the APB block. An increment is counted one cycle after it is
presented. When a write to the counter is performed at the same edge, the counter is
loaded with the increment in its input register (release 1.2), or cleared and the
increment lost (release 1.1). The sum is {1'b0, count} plus a 4-bit increment, and its
carry selects all ones. Release 1.2 changed this unit, and only it, in the counter write
and CAPABILITY's version (2); from release 1.3 that change stands in rtl/apb_regs.sv.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests at the same clk edge
     - Outcome
   * - counter write and increment
     - the counter takes the increment (1.2); in 1.1 the write wins and the increment is
       lost
   * - counter write, increment and core reset
     - the reset wins, the counter is zero
   * - counter read and increment
     - the read returns the value before the edge
   * - ECC_INJECT write and inj_done
     - the write wins, arm takes the written bit 0
   * - SCRATCH or ECC_INJECT write and core reset
     - the reset wins, the register is zero
   * - APB transfer and core not ready
     - PSLVERR, no effect

Crossings
^^^^^^^^^

All names are within ``u_apb``. Synthesis appends a suffix to each register's name
(``req_q$_DFF_P_``, ``apb_addr_q[3]$_DFFE_PP_``), so the crossing configuration must
match on the name followed by ``*``.

.. list-table::
   :header-rows: 1

   * - Source register
     - From
     - To
     - Scheme
     - Receiving registers
   * - req_q
     - apb_clk
     - core_clk
     - synchronizer u_req_sync (stage1_q, stage2_q)
     - core_state, core_*_q capture enable
   * - apb_write_q, apb_addr_q[11:0], apb_wdata_q[31:0]
     - apb_clk
     - core_clk
     - qualified by u_req_sync's output
     - core_write_q, core_addr_q, core_wdata_q
   * - ack_q
     - core_clk
     - apb_clk
     - synchronizer u_ack_sync (stage1_q, stage2_q)
     - req_q, pready_q, pslverr_q, apb_rdata_q enable
   * - core_rdata_q[31:0], core_slverr_q
     - core_clk
     - apb_clk
     - qualified by u_ack_sync's output
     - apb_rdata_q, pslverr_q
   * - core_ready_q
     - core_clk
     - apb_clk
     - synchronizer u_ready_sync (stage1_q, stage2_q)
     - req_q, pready_q, pslverr_q, apb_rdata_q enable

Each synchronizer's input is a single register of the other domain, with no logic
between. The SDC bounds every path from one domain's registers to the other's by one core
period (888.8 ps).

The held data is stable whenever the other side samples it. apb_write_q, apb_addr_q and
apb_wdata_q change only at the launch edge, at which req_q rises, and the core captures
them at the edge after u_req_sync's output is high. That is at least two clk edges after
the first edge that samples req_q high, so the data has two clk periods (1.78 ns) to
settle against the one-period bound. They do not change again before the APB side has
seen the acknowledge fall, which the core lowers only after its capture. In the other
direction core_rdata_q and core_slverr_q change only at the edge at which ack_q rises, and
the APB side takes them two pclk edges (20 ns) after the first edge that samples ack_q
high. The core does not change them before the next request, which is raised only after
the APB side has taken them.

Resets
^^^^^^

Both handshake levels reset low, so neither reset alone can make the other side see a new
request or acknowledge. A synchronizer reads zero for two edges after its own reset
whatever its input is. Each side therefore waits until its settle register has filled
(two edges after its reset is released) before it trusts the other side's level, and the
core then leaves CORE_DONE only when the request is really low.

APB reset alone. The port closes at once. The request falls at the first pclk edge of the
reset. If the core had sampled it, the core performs the access once and acknowledges it,
and the acknowledge falls again when the core sees the request low. Otherwise the access
is never performed. A transfer that is open when the reset is released, including one
whose setup phase is in the first cycle after the release, is launched when the settle
register has filled and the acknowledge is seen low. The core registers keep their
values.

Core reset alone. core_ready and core_ready_q fall, the acknowledge falls, and the core
waits in CORE_DONE. An APB transfer waiting for the acknowledge is aborted with PSLVERR
when the low core-ready level has crossed (two to three pclk edges). If the acknowledge
had already been seen, the transfer ends normally, because the access was performed
before the reset (its effect is then cleared by the reset). While the core-ready level is
seen low, every transfer is refused at once: PSLVERR in the first access cycle, with no
request. A request launched in the few cycles before the low level has crossed is taken
by the core in CORE_TAKE with core_ready_q low and ends with PSLVERR and no effect. After
the clear, transfers are refused for two to three more pclk edges, until the high level
has crossed.

The reset behaviour rests on the ratio of the clocks. An APB reset can cut a request one
pclk period after it rose, after the core has sampled it but before the core has taken
it. The core then acknowledges it for one clk cycle, at most five clk periods after the
request rose. The APB side acts on the acknowledge sampled at its third pclk edge after the
cut for a transfer launched after the reset, so the stray acknowledge must have ended by
then: 5 x T(clk) < 4 x T(pclk). In the other direction a transfer launched on a stale
core-ready level, at most three pclk periods after the core reset, must be taken within
the 256-cycle clear: 3 x T(pclk) + 4 x T(clk) < 256 x T(clk). The bridge is therefore
correct for a pclk period between 1.25 and 84 clk periods, and the block runs at 11.25.
The bound was checked with the unit testbench, whose APB resets include ones shorter than
one pclk period, running its reset cases six times a seed at pclk = 3.01 ns. At a ratio
of 1.04 it failed in 28 of 30 seeds (the first transfer after the reset ended on the
stray acknowledge), and at 1.37 and 1.58 it passed in 30 seeds each.

Hazards
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Resolution
   * - A reset of one side while both levels are high makes the other side see a new
       request or acknowledge (the toggle bridge of the first plan).
     - Four-phase levels that reset low. A level only rises for a new access.
   * - A synchronizer that has just been reset shows the other side's level low when it is
       high.
     - Settle registers of two bits on both sides.
   * - After a core reset the APB side waits forever for an acknowledge.
     - Abort when the core-ready level is seen low.
   * - A request launched on a stale core-ready level reaches the core during the clear.
     - The core takes it without effect and sets PSLVERR.
   * - A transfer whose setup phase falls while the synchronized APB reset is still low.
     - The APB side acts on the open transfer, not on the setup phase, and loads the held
       registers when it launches.
   * - The read data or error of an access that is refused or aborted.
     - apb_rdata_q is cleared, so every PSLVERR reads zero.
   * - A counter write and an increment at the same edge.
     - The counter is loaded with the increment (1.2), as the interface specification
       states.

Verification
^^^^^^^^^^^^

The unit testbench (``tb/units/apb_tb.sv``, file list ``tb/units/apb_tb.f``) instantiates
``apb_regs`` with ENGINES = 3 behind two ``reset_sync`` instances, as in the top. A
clocked APB master is reset by the presetn pin and abandons its transfer there. A model of
the control group raises core_ready 256 cycles after the core reset. The bench keeps a
reference of every register, updated at the edges at which the core performs an access,
and compares the counters and the injection outputs every cycle. Every access that the
core performs must be the next transfer issued, and one with effect must belong to a
transfer that is still open or was abandoned. A transfer that ends without PSLVERR must
have been performed exactly once, with the reference's read data. A transfer with PSLVERR
reads zero and may have been performed only if a core reset followed. A transfer that
starts when core_ready has been low for more than three pclk and two clk periods must end
in its first access cycle with PSLVERR and no request. apb_pready must be low in the APB
reset, outside a transfer and in a setup phase.

It runs five clock pairs (the table under Timing of an access). For each: register
access, unmapped addresses (0x01C, 0x028, 0x002, 0x025, 0x800, 0xFFC) and writes to the
read-only registers, ECC_INJECT with inj_done (also at the same edge as a write),
counters with random increments, clears that meet an increment in every cycle,
saturation from a preset just below 2^32 - 1, and eight transfers back to back. Then
32 APB resets and 32 core resets, each in one of eight phases of a transfer in flight
(request raised, request synchronized, core take, acknowledge raised, acknowledge
synchronized, pready set, acknowledge falling, setup phase) and each followed by a
transfer in the first cycle after the release. The APB resets come after an odd and after
an even number of transfers and last from 0.1 to 4 pclk periods. The core resets hit
writes and reads and last from 2 to 40 clk periods, and after each one a transfer is also
started in the first pclk cycle after core_ready rises. The run fails on any check and
also when it has not finished after 2 ms of simulated time. It is run in the simulator
from its file list with top ``apb_tb`` and a seed, and in Verilator.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - simulator, seeds 1 to 6 and 11 to 18
     - UNIT PASS, 3,390 transfers and about 1.26 million checks a seed
   * - Verilator 5.046, ``--binary --timing``, seed 7
     - UNIT PASS
   * - simulator, seed 1, 21 altered copies of the RTL (settle, abort, refusal, write
       priority, saturation, gating of apb_pready, and others)
     - every one UNIT FAIL

Per seed the bench sees 120 abandoned transfers that the core performed once and 40 that
it never performed, about 290 transfers refused at once, about 14 taken by the core
during the clear, and about 18 performed and then cleared by a core reset.

Synthesis of ``apb_regs`` alone at SS, with RVT cells only and a trial SDC of the two
clocks, gives 1,535 cells, 390 of them registers, and meets 0.8888 ns with 11 ps to spare
by the synthesis estimate. The critical path is the saturating counter's sum.
