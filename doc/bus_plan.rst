Bus plan
========

Every bus of 64 bits or more has a planned width, endpoints, stations, layer pair and
latency. Latency counts register edges. A write is counted from the edge at which the west
port register takes the beat to the edge at which the bank writes it. A read is counted
from the edge at which the segmenter's address register changes to the edge at which the
segmenter registers the data.

.. list-table::
   :header-rows: 1
   :widths: 10 8 17 11 13 12 15 14

   * - Bus
     - Width
     - Endpoints
     - Stations
     - Layers
     - Latency
     - Measured latency (bench, run f12)
     - Routed on the planned layers (run f12)
   * - ingest
     - 147
     - west pins to the ingest port register
     - none
     - pins M4 and M6, then M4/M5
     - port register
     - 1 cycle (port register), on 464 beats
     - 99.9% on M4/M5/M6, 9,501 um
   * - write broadcast
     - 156 + 11 + 3
     - ingest head (SEC-DED encode) to the six channel mouths to the banks
     - head, mouth
     - M6 in the band, M7 in the channels
     - 3 cycles, 4 when a read displaces the beat
     - 3 cycles on 1,760 bank writes, 4 on the 88 displaced
     - 99.2% on M6/M7, 92,578 um
   * - read address
     - 11 + 1 per mouth
     - segmenter to the mouths to the banks
     - mouth
     - M6/M7
     - 2 cycles to the bank
     - 2 cycles on 2,904 bank reads
     - 97.1% on M6/M7, 12,212 um
   * - read gather
     - 468 raw, 384 + 24 decoded
     - banks to mouth capture, mouth decode register, segmenter
     - mouth capture, mouth decode
     - M5 in the channels, M6 in the band
     - 5 cycles (limit 6)
     - 5 cycles on 242 rows, every bank read on each
     - 99.7% on M5/M6, 78,038 um
   * - code-block write
     - 384 + 6
     - segmenter to the six register files
     - segmenter output register
     - M4/M5
     - 1 cycle
     - 1 cycle on 1,452 register-file writes
     - 99.7% on M4/M5, 70,054 um
   * - code-block read
     - 384
     - register files to the encoder's read register, which also feeds the systematic
       columns to the codeword register
     - none
     - M4/M5
     - 1 cycle
     - 1 cycle on 1,536 loads
     - 99.8% on M4/M5, 28,016 um
   * - codeword
     - 384
     - encoder to the rate matcher's holding register, parity and systematic columns
     - encoder output register
     - M4/M5
     - 1 cycle
     - 1 cycle on 396 columns
     - 99.6% on M4/M5, 13,871 um
   * - output
     - 162
     - rate-matcher output register to the east pins
     - none
     - M4/M5, pins M4 and M6
     - output register
     - 0 cycles past the output register, on 1,188 output cycles
     - 99.7% on M4/M5/M6, 12,663 um
   * - command
     - 65
     - west pins to the command register
     - none
     - pins M4 and M6
     - port register
     - 1 cycle (port register), on 7 commands
     - 99.9% on M4/M5/M6, 5,378 um
   * - process table
     - 64
     - proc_table to its SRAM
     - none
     - M4/M5
     - SRAM access
     - 1 cycle on 1,305 accesses
     - 99.3% on M4/M5, 11,275 um

The write broadcast carries four lanes of 39 bits, the 11-bit row address and three control
bits (the lane group and a valid bit). The read address carries the 11-bit row address and
a valid bit to each mouth; the mouth needs no lane group, because a read takes all twelve
banks. Each mouth takes the beat only for its own two
banks. The read gather carries 39 bits from each of the twelve banks to their mouths, and
384 data bits with four flag bits a mouth (corrected and uncorrectable for each of its two
banks) from the mouths to the segmenter.

Measured results
----------------

The last two columns of the table are measured on run f12, the layout of release 1.4 at
800 ps (commit 71582fc). The latencies come from the bus-latency bench
(``make bus-latency``, see ``tb/bench.mk``), which ``make signoff`` runs with the project's
checks. Every planned latency was met on every sample, and the read gather took 5 cycles
from every bank, the farthest included, against the limit of 6. The layer shares come from
``scripts/bus_layers.py`` on f12's final DEF. Each is the share of the bus's routed wire
length, its repeaters' nets included, on the layers of the script's table (M4/M5/M6 where a
bus ends on pins on M4 and M6), with the bus's total wire length. All ten buses are above
the 80% bar; the lowest is the read address, at 97.1%. The latencies are counted in cycles
and did not change with the period; the slack of each page-store stage at 800 ps is in the
specification's stage budget table.

Implementation
--------------

The layout script gives each planned bus net its layer range. A project script measures,
on the routed database, the share of each bus's wire length on its planned layers, which
must be at least 80%. The bus-latency bench, a bench of the project's own that probes the
stage registers, measures every latency in the table and fails on any difference from
the plan.
