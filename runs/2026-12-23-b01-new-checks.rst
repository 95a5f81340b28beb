Run b01, new checks on the released RTL
=======================================

Run b01 added the behaviour that the interface specification states and that no run
checked to the top-level testbench, and ran it on the frozen RTL of release 1.0 (c7904cc,
unchanged since). Its result decided the release: every new check passes, so no
functional ECO was made and the release is 1.0.1.

The specification came first. The interface specification gained a Page store section
(which payload bits each bank and row hold, the free-list order after a reset and on
freeing, one read of each row in a transmission), the exact meaning of ECC_CORRECTED and
ECC_UNCORRECTABLE, the counters' width, saturation and the cycle in which they take an
increment, the read data of a refused access, the zero bits of the ECC event's detail,
the slot in expired and evicted events, and ECC_INJECT positions 39 to 63.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Faulty RTL copy that it failed on
   * - Slot counter through the wrap (1,023 ticks): grant order for deadlines 512, 513,
       -1, 3, 10 and 511 slots away, eviction of expiry slots 1020, 1 and 2 (tie to the
       lower process), expiry at slots 2, 4 and 6 with the slot in the detail
     - store
     - ``sched`` key ignoring bit 9; ``proc_table`` expiring at slot >= expiry; eviction
       key of the expiry slot alone
   * - Page and row of the ECC event from the free-list order, bank from the flipped
       payload bit, exact ECC_CORRECTED (493) and ECC_UNCORRECTABLE (7) over the sweep
     - ecc
     - ``segmenter`` with page bit 7 cleared; ``pstore`` giving the highest bank;
       ``apb_regs`` counting twice
   * - Writes that reach the core during its clear end with PSLVERR and no effect
     - reset_core
     - ``apb_regs`` accepting accesses during the clear
   * - The rate matcher's packet queue with a stalled output at a code block's end
     - rate_match
     - ``rate_match`` always loading the first queue entry
   * - New data whose own idle block and the free pages fall short, so another block is
       evicted
     - ingest_errors
     - ``proc_table`` keeping the replaced block
   * - Writes to read-only registers end without PSLVERR
     - registers
     - ``apb_regs`` ending them with an error
   * - Each counter preset by deposit to 0xFFFF_FFFC or 0xFFFF_FFFD holds at 0xFFFF_FFFF,
       and a write that meets an increment leaves zero (3 of 20 writes met one)
     - ``make bench-deposit`` (outside the sign-off run list)
     - ``apb_regs`` wrapping; ``apb_regs`` letting the increment win

Each faulty copy was a throw-away copy of one RTL file, built in place of the original,
and the testbench manual quotes what the bench printed. The bench before these changes
passed the copies used for reset_core, rate_match, ingest_errors and registers.

Results on the released RTL
---------------------------

The sign-off command's function checks, from CI on a clean clone of 705e50a::

    PASS  bench        16 of 16 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 785 s
    coverage lines     99.681 % (at least 90), 2184 of 2191 covered
    coverage branches  98.693 % (at least 90), 982 of 995 covered
    mutants all        96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control    85 % (at least 70), 17 of 20 caught

=========================  ==================  ==================
Figure                     1.0 (f04)           b01
=========================  ==================  ==================
Line coverage              99.3% (2176/2191)   99.7% (2184/2191)
Branch coverage            98.4% (979/995)     98.7% (982/995)
Mutants caught, all        28 of 30            29 of 30
Mutants caught, control    17 of 20            17 of 20
Store run                  31,807 cycles       321,312 cycles
Bench runs together        about 18 s          about 35 s
=========================  ==================  ==================

The survivors are 0, 90, 102 and 106; survivor 7 was killed by the reset_core change
after 1.0, before b01, and b01 left no new survivor. The counters'
saturation branch is reached only by the deposit variant. The packet-queue-full wait of
the rate matcher, the CB_FINISH wait of the segmenter and six branches of the process
table stay unreached: the testbench manual gives for each why no input of the assembled
block reaches it.

Not run or open
---------------

* The deposit variant reaches inside the block, so sign-off's mutant check cannot build
  it as an extra bench (it failed with ``the bench does not build``). It runs in ``make
  bench-deposit``, in the project's sign-off checks and, in the simulator only, in CI.
* The faulty copies were run in the simulator, not in Verilator.
