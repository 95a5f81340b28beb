Bus plan
========

Every bus of 64 bits or more has a planned width, endpoints, stations, layer pair and
latency. Latency counts register edges. A write is counted from the edge at which the west
port register takes the beat to the edge at which the bank writes it. A read is counted
from the edge at which the segmenter's address register changes to the edge at which the
segmenter registers the data.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 16 18 20

   * - Bus
     - Width
     - Endpoints
     - Stations
     - Layers
     - Latency
   * - ingest
     - 147
     - west pins to the ingest port register
     - none
     - pins M4 and M6, then M4/M5
     - port register
   * - write broadcast
     - 156 + 11 + 3
     - ingest head (SEC-DED encode) to the six channel mouths to the banks
     - head, mouth
     - M6 in the band, M7 in the channels
     - 3 cycles, 4 when a read displaces the beat
   * - read address
     - 11 + 1 per mouth
     - segmenter to the mouths to the banks
     - mouth
     - M6/M7
     - 2 cycles to the bank
   * - read gather
     - 468 raw, 384 + 24 decoded
     - banks to mouth capture, mouth decode register, segmenter
     - mouth capture, mouth decode
     - M5 in the channels, M6 in the band
     - 5 cycles (limit 6)
   * - code-block write
     - 384 + 6
     - segmenter to the six register files
     - segmenter output register
     - M4/M5
     - 1 cycle
   * - code-block read
     - 384
     - register files to the encoder's read register, which also feeds the systematic
       columns to the codeword register
     - none
     - M4/M5
     - 1 cycle
   * - codeword
     - 384
     - encoder to the rate matcher's holding register, parity and systematic columns
     - encoder output register
     - M4/M5
     - 1 cycle
   * - output
     - 162
     - rate-matcher output register to the east pins
     - none
     - M4/M5, pins M4 and M6
     - output register
   * - command
     - 65
     - west pins to the command register
     - none
     - pins M4 and M6
     - port register
   * - process table
     - 64
     - proc_table to its SRAM
     - none
     - M4/M5
     - SRAM access

The write broadcast carries four lanes of 39 bits, the 11-bit row address and three control
bits (the lane group and a valid bit). The read address carries the 11-bit row address and
a valid bit to each mouth; the mouth needs no lane group, because a read takes all twelve
banks. Each mouth takes the beat only for its own two
banks. The read gather carries 39 bits from each of the twelve banks to their mouths, and
384 data bits with four flag bits a mouth (corrected and uncorrectable for each of its two
banks) from the mouths to the segmenter.

Implementation
--------------

The layout script gives each planned bus net its layer range. A project script measures,
on the routed database, the share of each bus's wire length on its planned layers, which
must be at least 80%. The bus-latency bench, a bench of the project's own that probes the
stage registers, measures every latency in the table and fails on any difference from
the plan.
