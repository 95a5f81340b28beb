Static drop on the bump map, and the grid designed to it
========================================================

The bump model of f01 put both nets' pads near the centre of each 50 um square. The
specification now gives the SoC's bump map (Clock, power and test): a VDD pad centred
12.5 um and a VSS pad centred 37.5 um from each square's corner, each feeding only the M9
straps of its own net under it. The register files' supply pins near y 16 are 21.5 um below
the nearest VSS pad row (BM-4), so f01's figure no longer described the failing rail.

Before
------

Run i01 is the sign-off power and drop checks alone (``--only power,ir``) on the routed
layout of f03 (f9b4808 rebuilt, old grid), with the sources written from the new map::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.88 % ... at u_cbbuf.g_slice[4].u_rf.u_ram (331.714, 16.08)
            fail drop/VSS: 5.113 % (at most 3), 32.2 mV at u_cbbuf.g_slice[1].u_rf.u_ram (258.634, 16.08)
            note: static, with ideal supplies: VDD at the 376 points of power.sources; VSS at the 156 points

.. image:: ../doc/images/drop_vss_f03.png
   :width: 600

The picture (scripts/drop_map.py on i01's VSS voltages, 0 to 32 mV) shows the VSS pads as
white squares and the keep-out in black. The six register files on the south edge (red)
are the worst points; the worst standard cell is under 10 mV.

Diagnosis
---------

The power check gives each register file 6.25 mW at the workload (its Liberty internal power,
clocked every cycle), not the 1.5 mW of the planning figure, so the row draws about 60 mA on
each rail. The sign-off check's current file (ir/VDD.current.csv) shows where it flows over a
register file: M6 pieces of about 1 um next to the M7 straps carry 1.1 to 1.6 mA, and the
single-cut vias from M6 down to the 0.12 um M5 straps of the macro grid carry 0.7 to 0.8 mA
each. At 11.8 ohm a cut those vias alone take about 9 mV. For VSS the current must also come
21.5 um down the M9 straps from the pad row at y 37.5 and along M8 to the files between the
VSS columns, and the old M9 pattern put only one VSS strap under each VSS pad.

A study with the drop solver of the layout tool on f03's routed database (same cell powers
from the i01 power report, sources from the generator, the grid of each variant rebuilt in
place) gave these worst drops. The study reads 0.8 to 0.9 times the sign-off check, so it was
used to rank the changes, not to judge them.

========================================================  =======  =======
Grid                                                      VDD      VSS
========================================================  =======  =======
old grid, new map                                         2.35%    4.59%
M9 in groups of four under the pads of their own net      2.37%    3.83%
and register files with 0.312 um M5 straps at 1.344 um    1.67%    2.96%
and M8 at 6.25 um pitch                                   1.39%    2.39%
and M7 at 5.4 um pitch                                    1.03%    1.93%
M7 at 8.1 um instead, and a mesh strap between the groups 1.17%    2.11%
========================================================  =======  =======

Variants that gave the register files their own M6 and M7 straps in the macro grid read
worse (3.38% on VSS) or left a piece of VDD unconnected, and a wider M9 strap read worse
than the four of 1.6 um. The last row is the grid taken into the flow (commit 36f1f9d): it
halves the register files' drop with a small cost to M7, which carries signals in the
channels. M8 and M9 carry no signals.

After
-----

Run f04 takes the grid, the bump map and the clock-tree repeaters through the whole flow;
its sign-off figures are in its own record.
