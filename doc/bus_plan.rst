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
     - Measured latency (bench, run f15)
     - Routed on the planned layers (run f15)
   * - ingest
     - 147
     - west pins to the ingest port register
     - none
     - pins M4 and M6, then M4/M5
     - port register
     - 1 cycle (port register), on 464 beats
     - 99.8% on M4/M5/M6, 6,664 um
   * - write broadcast
     - 156 + 11 + 3
     - ingest head (SEC-DED encode) to the six channel mouths to the banks
     - head, mouth
     - M6 in the band, M7 in the channels
     - 3 cycles, 4 when a read displaces the beat
     - 3 cycles on 1,760 bank writes, 4 on the 88 displaced
     - 99.1% on M6/M7, 89,186 um
   * - read address
     - 11 + 1 per mouth
     - segmenter to the mouths to the banks
     - mouth
     - M6/M7
     - 2 cycles to the bank
     - 2 cycles on 2,904 bank reads
     - 97.0% on M6/M7, 10,971 um
   * - read gather
     - 468 raw, 384 + 24 decoded
     - banks to mouth capture, mouth decode register, segmenter
     - mouth capture, mouth decode
     - M5 in the channels, M6 in the band
     - 5 cycles (limit 6)
     - 5 cycles on 242 rows, every bank read on each
     - 99.6% on M5/M6, 64,333 um
   * - code-block write
     - 384 + 6
     - segmenter to the six register files
     - segmenter output register
     - M4/M5
     - 1 cycle
     - 1 cycle on 1,452 register-file writes
     - 99.7% on M4/M5, 74,152 um
   * - code-block read
     - 384
     - register files to the encoder's read register, which also feeds the systematic
       columns to the codeword register
     - none
     - M4/M5
     - 1 cycle
     - 1 cycle on 1,536 loads
     - 99.5% on M4/M5, 25,642 um
   * - codeword
     - 384
     - encoder to the rate matcher's holding register, parity and systematic columns
     - encoder output register
     - M4/M5
     - 1 cycle
     - 1 cycle on 396 columns
     - 99.5% on M4/M5, 18,083 um
   * - output
     - 162
     - rate-matcher output register to the east pins
     - none
     - M4/M5, pins M4 and M6
     - output register
     - 0 cycles past the output register, on 1,188 output cycles
     - 99.5% on M4/M5/M6, 9,624 um
   * - command
     - 65
     - west pins to the command register
     - none
     - pins M4 and M6
     - port register
     - 1 cycle (port register), on 7 commands
     - 99.8% on M4/M5/M6, 5,699 um
   * - process table
     - 64
     - proc_table to its SRAM
     - none
     - M4/M5
     - SRAM access
     - 1 cycle on 1,305 accesses
     - 99.9% on M4/M5, 7,711 um

The write broadcast carries four lanes of 39 bits, the 11-bit row address and three control
bits (the lane group and a valid bit). The read address carries the 11-bit row address and
a valid bit to each mouth; the mouth needs no lane group, because a read takes all twelve
banks. Each mouth takes the beat only for its own two
banks. The read gather carries 39 bits from each of the twelve banks to their mouths, and
384 data bits with four flag bits a mouth (corrected and uncorrectable for each of its two
banks) from the mouths to the segmenter.

Measured results
----------------

The last two columns of the table are measured on run f15, the layout of release 2.0 on its
compact outline. The latencies come from the bus-latency bench (``make bus-latency``, see
``tb/bench.mk``), which ``make signoff`` runs with the project's checks. Every planned
latency was met on every sample, and the read gather took 5 cycles from every bank, the
farthest included, against the limit of 6. The layer shares come from
``scripts/bus_layers.py`` on f15's final DEF. Each is the share of the bus's routed wire
length, its repeaters' nets included, on the layers of the script's table (M4/M5/M6 where a
bus ends on pins on M4 and M6), with the bus's total wire length. All ten buses are above
the 80% bar; the lowest is the read address, at 97.0%. On 1.4's outline (run f12) the
shares were 97.1% to 99.9%. Against f12 the write broadcast is 4% and the read gather 18%
shorter, and the code-block write is 6% and the codeword 30% longer. The slack of each bus
stage at 800 ps is in the specification's stage budget table.

Station places
--------------

The stations are the same registers as in 1.4. The table gives the centre of each
station's registers and their extent on 2.0's die (run f15, ``scripts/station_places.py``
on the final DEF), with the centre on 1.4's die (1.4 rebuilt from its released commit, run
b03). Both dies have their origin at the lower-left corner and the band along the south
edge, so the west stations and the segmenter's and encoder's registers moved down and
west with the shorter band and the narrower die.

.. list-table:: Station places (um, die coordinates)
   :header-rows: 1
   :widths: 28 10 16 28 18

   * - Station
     - Registers
     - Centre (f15)
     - Extent x, y (f15)
     - Centre on 1.4's die (b03)
   * - ingest port register
     - 128
     - 42.1, 66.5
     - 34.0 to 65.1, 53.2 to 76.1
     - 62.4, 93.9
   * - ingest head
     - 169
     - 64.2, 71.7
     - 46.2 to 94.0, 50.0 to 78.0
     - 75.3, 99.2
   * - segmenter read address
     - 11
     - 77.1, 57.8
     - 70.4 to 91.5, 49.4 to 69.9
     - 88.4, 65.0
   * - mouth 0 write
     - 89
     - 58.2, 89.7
     - 30.4 to 130.5, 72.1 to 224.6
     - 62.7, 107.5
   * - mouth 1 write
     - 89
     - 99.4, 96.2
     - 72.3 to 132.8, 72.1 to 187.4
     - 90.7, 114.0
   * - mouth 2 write
     - 89
     - 155.4, 129.0
     - 129.9 to 190.2, 81.5 to 172.5
     - 175.8, 150.9
   * - mouth 3 write
     - 89
     - 212.1, 106.4
     - 187.1 to 256.4, 73.7 to 177.7
     - 273.3, 119.4
   * - mouth 4 write
     - 89
     - 174.4, 82.8
     - 149.3 to 190.8, 71.3 to 97.5
     - 230.0, 107.8
   * - mouth 5 write
     - 89
     - 272.2, 76.1
     - 188.6 to 352.4, 70.2 to 78.8
     - 322.4, 108.2
   * - mouth 0 capture
     - 78
     - 138.2, 246.2
     - 130.4 to 147.2, 243.8 to 247.6
     - 140.7, 276.8
   * - mouth 1 capture
     - 78
     - 146.5, 233.8
     - 141.9 to 152.4, 209.5 to 247.6
     - 151.5, 263.8
   * - mouth 2 capture
     - 78
     - 165.5, 199.1
     - 140.4 to 190.1, 184.1 to 204.9
     - 188.7, 215.6
   * - mouth 3 capture
     - 78
     - 187.8, 232.1
     - 183.1 to 191.5, 208.7 to 244.3
     - 225.9, 261.6
   * - mouth 4 capture
     - 78
     - 172.7, 245.5
     - 164.1 to 181.5, 243.3 to 247.6
     - 221.7, 275.9
   * - mouth 5 capture
     - 78
     - 184.2, 246.1
     - 175.6 to 191.5, 244.6 to 247.6
     - 221.2, 276.7
   * - mouth 0 decode
     - 68
     - 143.7, 235.4
     - 137.9 to 148.4, 231.1 to 238.1
     - 148.8, 264.8
   * - mouth 1 decode
     - 68
     - 150.7, 219.7
     - 147.2 to 154.0, 201.4 to 234.9
     - 156.3, 241.7
   * - mouth 2 decode
     - 68
     - 166.0, 195.2
     - 146.4 to 187.1, 190.6 to 200.9
     - 191.5, 207.1
   * - mouth 3 decode
     - 68
     - 182.5, 215.8
     - 172.3 to 187.1, 204.9 to 231.1
     - 223.1, 237.6
   * - mouth 4 decode
     - 68
     - 171.1, 232.5
     - 165.5 to 176.3, 223.3 to 237.1
     - 219.7, 257.3
   * - mouth 5 decode
     - 68
     - 181.6, 225.2
     - 176.3 to 188.5, 203.8 to 234.9
     - 219.2, 259.5
   * - segmenter output register
     - 384
     - 177.4, 91.9
     - 161.8 to 190.9, 81.3 to 106.4
     - 228.4, 115.6
   * - encoder output register
     - 384
     - 272.2, 52.0
     - 192.3 to 328.9, 27.3 to 74.8
     - 294.4, 62.0

The write stations stand in the band and in the corridor beside the banks that they write,
as in 1.4, but the capture and decode registers of all six mouths stand in the corridor
round the keep-out near the banks' north ends, where the read-data pins are, and not at the
channel mouths in the band. The placer puts them there on 1.4's die too (b03). The read
gather therefore runs from the read pins across the bank tops on M5 and M6 to the
corridor, and from the decode registers down the corridor to the segmenter. Its latency
and layer share meet the plan, and its stages' slack is in the stage budget table.

Implementation
--------------

The layout script gives each planned bus net its layer range. A project script measures,
on the routed database, the share of each bus's wire length on its planned layers, which
must be at least 80%. The bus-latency bench, a bench of the project's own that probes the
stage registers, measures every latency in the table and fails on any difference from
the plan.
