Control
=======

The control units keep the HARQ process table, the page chains and the transmit queue.
``harq_ctrl`` instantiates them and wires them to the ingest port, the segmenter and the
rate matcher. Every change to a process entry passes through one read-modify-write
pipeline in ``proc_table``, which starts one general operation at a time, so two requests
never act on one entry at once. ``page_alloc`` owns the link table and the free list,
``sched`` the queue of 32 transmits and the slot counter, ``cmd_port`` the command port and
``event_port`` the event FIFO.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - cmd_port
     - ``u_cmd``
     - port register, opcode decode, bad-command event
   * - proc_table
     - ``u_table``
     - table clear, issue, six-stage pipeline, expiry sweep, eviction scan, control events
   * - page_alloc
     - ``u_pages``
     - link clear, free list with head prefetch, chain requests, segmenter lookups, page
       accounting
   * - sched
     - ``u_sched``
     - queue in arrival order, three-stage minimum, slot counter
   * - event_port
     - ``u_events``
     - core-reset event, merge of four sources, 16-entry FIFO, output register

Ports
-----

.. list-table:: harq_ctrl
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - cmd_data, cmd_valid, cmd_ready
     - 64, 1, 1
     - in, in, out
     - command port
   * - event_tdata, event_tvalid, event_tready
     - 32, 1, 1
     - out, out, in
     - event stream
   * - core_ready
     - 1
     - out
     - both tables cleared
   * - adm_valid, adm_desc, adm_ready
     - 1, 66, 1
     - in, in, out
     - descriptor waiting for admission, with its page count
   * - pg_valid, pg_page, pg_pop
     - 1, 8, 1
     - out, out, in
     - free-list head on offer, taken by the ingest port
   * - end_valid, end_info, end_ready
     - 1, 35, 1
     - in, in, out
     - block end with status, first and last page and pages popped
   * - ing_ev_*, seg_ev_*
     - 1, 32, 1 each
     - in, in, out
     - events of the ingest port and the segmenter
   * - lk_valid, lk_page, lk_ready, lk_resp_valid, lk_next
     - 1, 8, 1, 1, 8
     - in, in, out, out, out
     - chain lookup of the segmenter, answered two cycles after it is taken
   * - job_valid, job, job_ready
     - 1, 83, 1
     - out, out, in
     - granted transmit with its block fields
   * - txd_valid, txd_process, txd_rv
     - 1, 8, 2
     - in
     - last bit of a transmission accepted on the output stream
   * - free_pages, slot
     - 9, 10
     - out
     - STATUS register fields
   * - crc_fail_inc, evicted_inc, transmitted_inc
     - 1 each
     - out
     - counter increments

Process entry
-------------

Each 64-bit word of the process table SRAM holds one entry.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 1:0
     - state
     - 0 empty, 1 ingesting, 2 stored, 3 failed
   * - 2
     - ndi
     - new-data indicator of the block
   * - 10:3
     - first
     - first page of the chain, valid when stored
   * - 27:11
     - tbs8
     - TBS / 8
   * - 28, 29
     - crc16, bg2
     - descriptor flags
   * - 39:30
     - expiry
     - expiry slot
   * - 55:40
     - nref
     - N_ref
   * - 61:56
     - count
     - transmits queued or in the encode chain
   * - 62
     - rel_pending
     - release waiting for the process to become idle
   * - 63
     - exp_pending
     - expiry waiting for the process to become idle

A process is busy when its entry is ingesting or its count is not zero, and idle when it is
stored with a count of zero. The page count of a block is not stored. Stage s5 derives it
from tbs8 and crc16 as ceil((A + L) / 1024) divided by three, rounded up, with a
multiplication by 683.

A link word holds the next page in bits 7:0. On the first page of a stored block of two or
more pages, bits 15:8 hold the block's last page, so that a release can append the whole
chain without walking it. Bits 31:16 are unused.

Table pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - s1
     - operation and process registered, SRAM read as s1 advances
   * - s2
     - read in flight
   * - s3
     - entry registered
   * - s4
     - state flags, ndi match, expiry test, page quotient, eviction key
   * - s5
     - page count, decision, eviction scan compare
   * - s6
     - SRAM write, chain request, page accounting, queue push or broadcast, job, events

The pipeline stalls as a whole while s6 holds a chain request that page_alloc cannot take or
events while the two-entry control event register is occupied. The SRAM has one port, so s1
does not read in a cycle in which s6 writes. Sweep and scan operations read one entry a
cycle, and every other operation issues only when all six stages are empty. The payload of
that one operation (descriptor, block end or command fields) is held in registers until it
retires.

.. list-table:: Issue priority, highest first
   :header-rows: 1

   * - Operation
     - Taken when
   * - sweep
     - a slot tick has been taken, one entry a cycle for 256 cycles
   * - scan
     - an admission decided to evict, one entry a cycle for 256 cycles
   * - evict
     - the scan found its victim
   * - readmit
     - the eviction has retired
   * - done
     - the transmit-done queue (eight entries) is not empty
   * - end
     - the ingest port presents a block end
   * - grant
     - the scheduler offers a winner, the job register is free and fewer than eight
       transmissions are in the chain
   * - command
     - a transmit with room in the queue, a release or a slot tick, unless it is a
       transmit or release for the process of the waiting descriptor
   * - admit
     - a descriptor waits, something has retired since its last failed attempt, and no
       command waits in the port other than a transmit or release for its process

.. list-table:: Decisions in s5
   :header-rows: 1

   * - Operation
     - Entry
     - Result
   * - admit
     - busy
     - fail, retried after the next retirement
   * - admit
     - free pages plus the entry's own idle pages cover the block
     - entry ingesting, pages reserved, own idle block released
   * - admit
     - a command other than a transmit or release for the descriptor's process waits in
       the port
     - nothing, issued again once the command is taken
   * - admit
     - free and all idle pages cover the block
     - own idle block released, eviction scan started
   * - admit
     - otherwise
     - fail
   * - end, status good
     - ingesting, flagged, count zero
     - chain released, entry empty, expired event unless a release was waiting
   * - end, status good
     - ingesting, otherwise
     - stored, the chain's last page marked on its first page
   * - end, CRC fail or malformed
     - ingesting
     - popped pages released, entry empty, or failed while transmits are queued for it
   * - transmit
     - empty, failed or flagged
     - empty-process event
   * - transmit
     - ndi differs
     - stale-ndi event
   * - transmit
     - otherwise
     - count incremented, queue push (ready when stored)
   * - release
     - empty or failed, or ndi differs
     - empty-process or stale-ndi event
   * - release
     - rel_pending set
     - nothing
   * - release
     - busy, exp_pending set or not
     - rel_pending set
   * - release
     - idle
     - chain released, entry empty
   * - grant
     - stored
     - job register loaded
   * - grant
     - failed
     - empty-process event, count decremented
   * - done
     - stored
     - transmit-done event, count decremented
   * - done
     - stored, count one, flagged
     - as above, chain released, entry empty, expired event unless a release was waiting
   * - sweep
     - stored or ingesting, expired, not flagged
     - idle block freed with an expired event, busy block marked exp_pending
   * - evict
     - idle
     - chain released, evicted event

Pages and free list
-------------------

The free list is a chain in the link table from ``head`` to ``tail`` with ``count`` pages.
``head_next`` is prefetched from the head's link, so a page stays on offer (pg_valid) until
it is popped. After a pop that leaves two or more pages, the new head's link is read, which
closes the offer for two cycles.

The process table sends one chain request at a time. An append links a chain of known
first and last page behind the tail. A lookup first reads the first page's link word for
the last page, then appends, and a one-page lookup appends at once. A mark reads the first
page's link and writes it back with the last page added.

.. list-table:: Link table port, highest priority first
   :header-rows: 1

   * - User
     - Access
   * - clear
     - writes page i + 1 into link i for 256 cycles after reset
   * - head refresh
     - reads the head's link
   * - segmenter
     - reads the link of its current page
   * - request engine
     - reads for a lookup or mark, writes for a mark or an append

``avail`` counts pages that are free or on their way back to the free list and not
reserved. It rises by each release and by the unused part of a reservation, and falls by
each admission's page count, all at the s6 commit, so admission decisions never wait for
an append.

Queue and scheduler
-------------------

The queue holds up to 32 transmits in arrival order, each with a ready bit that is set at
the push when the block is stored, or by a broadcast when it becomes stored or fails. A
grant removes its entry and closes the gap above it. The minimum compares
{not ready, (deadline - slot) xor 0x200} over all entries in a tree with three register
stages, the lower index winning on equal keys. A removal drops the stages in flight, so the
next grant is offered in the fourth cycle after the last one. The winner's not-ready bit is
written as the AND of both sides' bits at every level rather than taken through the
compare's select. The value is the same, but the select reads the deadlines of empty
entries, which are unknown after a reset, and in a four-state netlist simulation it left
the grant unknown (release 1.4).

Events and commands
-------------------

The event port sends the core-reset event first after a reset, then takes one event a cycle
from the first of the control, ingest, segmenter and command sources that has one. A source
waits while the 16-entry FIFO is full.

The command port holds one command in its port register. cmd_ready is a register that is
low from the cycle after a command is accepted until the cycle after the table takes it,
and from the cycle after a descriptor starts to wait for admission until it is admitted. An unknown opcode leaves as a bad-command event without reaching the table.

Order rules
-----------

Requests meet at four places.

.. list-table::
   :header-rows: 1

   * - Place
     - Requests
     - Rule
   * - process entry
     - admission, block end, transmit, release, grant, done, sweep, eviction
     - One operation at a time, in the issue order above. A release or expiry of a busy
       process waits in the entry until its last transmit is done. A transmit or release
       for the process of a waiting descriptor is issued after the admission and checked
       against the new block. Any other command in the port goes first: no admission
       issues past it, and an admission decided while it waits does not evict.
   * - page
     - pop by the ingest port, append by the request engine, segmenter lookup
     - A page is popped only against a reservation and belongs to one block until it is
       released. Pages of a busy block are never released. The chain of a block being
       ingested may continue onto a chain appended to an empty free list, because the
       append writes the link of the page popped last.
   * - free list
     - pop at the head, append at the tail, head refresh
     - A pop and an append in one cycle both take effect. An append to an empty or
       one-page list sets the head or its prefetch directly.
   * - queue
     - push, broadcast, grant
     - All three come from s6 or from the issue of one operation, so at most one acts in a
       cycle. A grant takes the nearest deadline among ready entries, and the earlier
       arrival on a tie. The scheduler alone gives a broadcast and a grant in one cycle
       both effects, as the interface specification states.

Core reset
----------

While rst_n is low, every valid flag, the free-list registers, the queue, the slot
counter, the transmit-done queue and the event FIFO take their reset values. After release,
``proc_table`` writes zero to all 256 entries and ``page_alloc`` links page i to page i + 1,
so the free list runs from page 0 to page 255 and ``avail`` is 256. Both clears take 256
cycles, and core_ready rises in the cycle after they end. cmd_ready and the event port wait
for core_ready, and the first event sent is the core-reset event. Stored blocks, pending
transmits and the slot count are lost.

Model checks
------------

The models and what the pipeline model leaves out are described in the Verification
section of the specification. Both run with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - harq_protocol
     - 3,428,869
     - 31,960,540
     - 182
     - no error
   * - ctrl_pipeline
     - 4,979,644
     - 8,947,741
     - 40
     - no error

``make model-seeded`` runs each model on a copy in which a release of a stored block takes
effect while transmits of it are pending. Both copies failed, as they must. The protocol
model stopped after a descriptor, admission, one page, the block end, a transmit and the
release, freeing a block that was not idle. The pipeline model stopped when the release
reached the write stage, where the idle-page count fell below zero.

The pipeline model disagrees with the RTL on one point. Its scheduler minimum sees a
transmit one clock edge after the push, the RTL's three edges after it, so for two cycles
the RTL can grant a farther deadline than a transmit already in the queue.
