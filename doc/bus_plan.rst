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
     - Measured latency (bench, run f18)
     - Routed on the planned layers (run f18)
   * - ingest
     - 147
     - west pins to the ingest port register
     - none
     - pins M4 and M6, then M4/M5
     - port register
     - 1 cycle (port register), on 464 beats
     - 99.8% on M4/M5/M6, 7,470 um
   * - write broadcast
     - 156 + 11 + 3
     - ingest head (SEC-DED encode) to the six channel mouths to the banks
     - head, mouth
     - M6 in the band, M7 in the channels
     - 3 cycles, 4 when a read displaces the beat
     - 3 cycles on 1,684 bank writes, 4 on the 164 displaced
     - 98.8% on M6/M7, 93,396 um
   * - read address
     - 11 + 1 per mouth
     - segmenter to the mouths to the banks
     - mouth
     - M6/M7
     - 2 cycles to the bank
     - 2 cycles on 2,904 bank reads
     - 97.1% on M6/M7, 12,270 um
   * - read gather
     - 468 raw, 384 + 24 decoded
     - banks to mouth capture, mouth decode register, segmenter
     - mouth capture, mouth decode
     - M5 in the channels, M6 in the band
     - 5 cycles (limit 6)
     - 5 cycles on 242 rows, every bank read on each
     - 99.5% on M5/M6, 61,049 um
   * - code-block write
     - 384 + 6
     - segmenter to the six register files
     - segmenter output register
     - M4/M5
     - 1 cycle
     - 1 cycle on 1,452 register-file writes
     - 99.5% on M4/M5, 73,414 um
   * - code-block read
     - 384
     - register files to the encoder's read register, which also feeds the systematic
       columns to the codeword register
     - none
     - M4/M5
     - 1 cycle
     - 1 cycle on 1,536 loads
     - 99.4% on M4/M5, 26,826 um
   * - codeword
     - 384
     - encoder to the rate matcher's holding register, parity and systematic columns
     - encoder output register
     - M4/M5
     - 1 cycle
     - 1 cycle on 396 columns
     - 99.3% on M4/M5, 14,299 um
   * - output
     - 162
     - rate-matcher output register to the east pins
     - none
     - M4/M5, pins M4 and M6
     - output register
     - 0 cycles past the output register, on 1,188 output cycles
     - 99.5% on M4/M5/M6, 9,904 um
   * - command
     - 65
     - west pins to the command register
     - none
     - pins M4 and M6
     - port register
     - 1 cycle (port register), on 7 commands
     - 99.9% on M4/M5/M6, 4,853 um
   * - process table
     - 64
     - proc_table to its SRAM
     - none
     - M4/M5
     - SRAM access
     - 1 cycle on 1,305 accesses
     - 99.8% on M4/M5, 5,834 um

The write broadcast carries four lanes of 39 bits, the 11-bit row address and three control
bits (the lane group and a valid bit). The read address carries the 11-bit row address and
a valid bit to each mouth; the mouth needs no lane group, because a read takes all twelve
banks. Each mouth takes the beat only for its own two
banks. The read gather carries 39 bits from each of the twelve banks to their mouths, and
384 data bits with four flag bits a mouth (corrected and uncorrectable for each of its two
banks) from the mouths to the segmenter.

Measured results
----------------

The last two columns of the table are measured on run f18, the layout of release 2.0.1 on
2.0's outline. The latencies come from the bus-latency bench (``make bus-latency``, see
``tb/bench.mk``), which ``make signoff`` runs with the project's checks. Every planned
latency was met on every sample, and the read gather took 5 cycles from every bank, the
farthest included, against the limit of 6. The layer shares come from
``scripts/bus_layers.py`` on f18's final DEF. Each is the share of the bus's routed wire
length, its repeaters' nets included, on the layers of the script's table (M4/M5/M6 where a
bus ends on pins on M4 and M6), with the bus's total wire length. All ten buses are above
the 80% bar, and the lowest is the read address, at 97.1%. On 2.0's layout (run f15) the
shares were 97.0% to 99.9%. Against f15 the codeword is 21%, the process table 24% and the
command 15% shorter, and the ingest and the read address are 12% longer. The slack of each
bus stage at 800 ps is in the specification's stage budget table.

Station places
--------------

The stations are the same registers as in 1.4. The table gives the centre of each station's
registers and their extent on 2.0.1's layout (run f18, ``scripts/station_places.py`` on the
final DEF), with the centre on 1.4's die (1.4 rebuilt from its released commit, run b03).
Both dies have their origin at the lower-left corner and the band along the south edge, so
the west stations and the segmenter's and encoder's registers moved down and west with the
shorter band and the narrower die.

.. list-table:: Station places (um, die coordinates)
   :header-rows: 1
   :widths: 28 10 16 28 18

   * - Station
     - Registers
     - Centre (f18)
     - Extent x, y (f18)
     - Centre on 1.4's die (b03)
   * - ingest port register
     - 128
     - 47.6, 67.9
     - 37.6 to 62.7, 58.3 to 78.6
     - 62.4, 93.9
   * - ingest head
     - 169
     - 60.8, 71.3
     - 43.5 to 87.8, 55.6 to 78.6
     - 75.3, 99.2
   * - segmenter read address
     - 11
     - 73.5, 55.6
     - 67.1 to 84.3, 47.5 to 66.7
     - 88.4, 65.0
   * - mouth 0 write
     - 89
     - 47.1, 80.8
     - 30.3 to 130.5, 69.7 to 237.3
     - 62.7, 107.5
   * - mouth 1 write
     - 89
     - 93.4, 89.8
     - 72.0 to 134.5, 71.0 to 191.7
     - 90.7, 114.0
   * - mouth 2 write
     - 89
     - 155.1, 127.0
     - 129.9 to 190.1, 74.8 to 170.6
     - 175.8, 150.9
   * - mouth 3 write
     - 89
     - 213.2, 106.2
     - 187.1 to 260.1, 74.0 to 200.1
     - 273.3, 119.4
   * - mouth 4 write
     - 89
     - 166.4, 83.8
     - 130.4 to 191.9, 68.0 to 130.7
     - 230.0, 107.8
   * - mouth 5 write
     - 89
     - 262.4, 76.2
     - 185.8 to 351.4, 72.1 to 87.2
     - 322.4, 108.2
   * - mouth 0 capture
     - 78
     - 138.1, 246.3
     - 130.0 to 148.0, 244.6 to 247.6
     - 140.7, 276.8
   * - mouth 1 capture
     - 78
     - 144.4, 235.7
     - 136.6 to 153.4, 210.6 to 247.6
     - 151.5, 263.8
   * - mouth 2 capture
     - 78
     - 164.9, 208.4
     - 137.7 to 190.5, 189.8 to 233.6
     - 188.7, 215.6
   * - mouth 3 capture
     - 78
     - 188.1, 234.4
     - 181.7 to 191.4, 213.3 to 244.1
     - 225.9, 261.6
   * - mouth 4 capture
     - 78
     - 173.2, 245.7
     - 164.1 to 181.2, 243.3 to 247.6
     - 221.7, 275.9
   * - mouth 5 capture
     - 78
     - 184.5, 246.1
     - 176.3 to 191.4, 244.6 to 247.6
     - 221.2, 276.7
   * - mouth 0 decode
     - 68
     - 144.3, 232.2
     - 138.5 to 148.9, 211.4 to 237.3
     - 148.8, 264.8
   * - mouth 1 decode
     - 68
     - 149.2, 216.8
     - 143.7 to 152.3, 201.4 to 233.8
     - 156.3, 241.7
   * - mouth 2 decode
     - 68
     - 165.9, 196.6
     - 146.8 to 187.1, 191.7 to 202.2
     - 191.5, 207.1
   * - mouth 3 decode
     - 68
     - 183.0, 215.1
     - 177.7 to 187.1, 204.9 to 226.5
     - 223.1, 237.6
   * - mouth 4 decode
     - 68
     - 171.7, 233.9
     - 167.1 to 177.7, 226.3 to 240.8
     - 219.7, 257.3
   * - mouth 5 decode
     - 68
     - 182.3, 225.3
     - 177.7 to 187.1, 207.4 to 233.3
     - 219.2, 259.5
   * - segmenter output register
     - 384
     - 179.0, 85.9
     - 166.9 to 190.0, 71.5 to 105.0
     - 228.4, 115.6
   * - encoder output register
     - 384
     - 277.3, 52.4
     - 192.4 to 318.1, 21.9 to 74.2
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
