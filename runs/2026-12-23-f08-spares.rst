Runs f07 and f08, release 1.1 with spare cells
==============================================

Release 1.1 adds 76 groups of spare cells to the base layers before global placement. Run
f07 built the first 1.1 layout in the working build and ran most of sign-off on it. Run f08
is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit c5be0cb with an empty
build folder, and it is the run behind every 1.1 figure. It took 78 minutes (4668 s),
beside the end of f07's sign-off for its first half hour. The flow repeats exactly: f08's
synthesized netlist, final DEF, final netlist and SPEF equal f07's byte for byte, although
f07's layout stages ran on eight threads and f08's on six.

Spare stage
-----------

The first placement with the groups failed the detailed placer's own check. ::

    [WARNING DPL-0010] Blocked layers check failed (148).
     spare_00_00_sdfh_0
     ...

Every SDFHx1 of the even grid columns was flagged, and none of the odd ones. SDFHx1 and
XOR2x1 have M2 shapes, and in those columns the flops, which stood at the left end of each
group row, lay over the M2 via pads that join the rails to the M3 straps (every 5.4 um or
so along each rail). The spare stage now reads those pads from the grid by query and lets a
row's cells stand in any rotation of their order, so that the M2 cells fall between pads
(review row SP-8). The next placement failed the site alignment check on 19 cells, because
a cell that stepped over a pad was put at the pad's edge rather than the next site. With
the step snapped to the site grid, placement passed. ::

    spares: 76 groups (5 moved off their grid point), 1976 cells, 270.4 um2
    spares: 65 grid points with no room in their grid cell

Five band points lost their groups: 01_00 under the process and link tables, and 08_00 to
11_00 under the register-file row, whose gaps are closed to cells. 06_04 moved 13.3 um out
of the keep-out, and the four points above the core moved 7 um down into it. The placed
check passed with every spare rule::

    76 spare groups (75 grid cells with room, and the APB group), 1976 spare cells
    392 cells in the APB domain, the farthest 12.3 um from the APB group
    floorplan check passed

Each of the ten spare faults was seen to fail on the placed block. Dropping group 03_01
failed the grid-cell rule and the insertion comparison but left every cell within 30 um,
which is review row SP-6; dropping the corner group 00_00 left 33 cells up to 40.2 um
from a centre.

Layout
------

=============================  ==========================  ==========================
Stage (flow timing)            1.0                         f07, f08 (1.1)
=============================  ==========================  ==========================
Placement, setup and hold      +23.7 ps, +23.4 ps (p07)    +26.7 ps, +27.1 ps
Global route overflow          0, free tracks at 34 edges  0, free tracks at 24 edges
Router markers after routing   0 (f04)                     0
=============================  ==========================  ==========================

The routed block had +33.3 ps of setup (SS) and +9.7 ps of hold (FF) in functional mode.
In shift mode hold was -30.4 ps before the ECO stage, which mended it and routed 780 nets
again; the functional mode then needed nothing.

The final layout has 5,993 hold buffers against 6,488 in f04, and 5,222 repair buffers
against 6,004.

Sign-off
--------

f07 ran 22 of sign-off's checks on the working build (everything but the lock, design,
bench, coverage, mutants, gate-level simulation, rtl, faults and record), and all passed
but goals, which had no bench figure in that selection. f08 then ran the whole command
and the project's checks::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed     (99.681% of lines, 98.693% of branches)
    PASS  mutants      2 of 2 items passed     (29 of 30, 17 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       18 of 18 items passed
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS belay_harq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    check_slvt: SLVT share 2.58% (limit 25%) PASS
    76 spare groups (75 grid cells with room, and the APB group), 1976 spare cells
    floorplan check passed
    bus_layers: 10 of 10 buses at 80% or more on their planned layers PASS
    scan_flush: chain  5 on clk, 1112 flops (76 spare), not inverting
    scan_flush: chain 15 on pclk, 86 flops (4 spare), not inverting
    SCAN FLUSH PASS: 16 chains

The lock check had nothing to compare because the clean clone lay outside the folder that
holds the lock. The release run r03 compared it, and the recorded figures, on f08's build.
The record check wrote 1.1's figures, since cells, area, slack and vias all moved from
1.0's, and runs/signoff.csv now holds them. structure passed with no entry for the spares:
the tied gates were not listed as constant outputs. The scan flush shifted 96 bits
through every chain, and the 304 spare flops lie on 12 of the 16 chains.

Before and after
----------------

==============================  ==================  ==================
Figure (sign-off)               f04 (1.0)           f08 (1.1)
==============================  ==================  ==================
Setup slack, func, SS           +35.9 ps            +39.8 ps
Setup slack, shift, SS          +676.0 ps           +662.6 ps
TNS                             0                   0
Hold slack, func (FF)           +10.4 ps            +9.8 ps
Hold slack, shift (FF)          +8.9 ps             +6.1 ps
Global route overflow           0                   0
Router markers, DRC             0, 0                0, 0
Utilization (sign-off)          49.8%               49.9%
Function cells, final layout    91,250              89,766
Spare cells                     0                   1,976
Cell area                       13,641 um2          13,769 um2
Power at the workload, SS       163.1 mW            163.1 mW
Static drop, VDD and VSS        1.67%, 2.50%        1.66%, 2.49%
Clock pin slew at TT            34.0 ps             35.6 ps
Port skew, core_clk, SS         24.9 ps             19.6 ps
==============================  ==================  ==================

Slack by band region
--------------------

The worst setup slack at SS of the registers of each band region (``make region-slack``,
flow timing on the final database and its SPEF; sign-off's own worst is +39.8 ps)::

    func   west: ingest, tables, scheduler, commands and events   +34.6 ps
    func   centre: segmenter and APB                               +40.2 ps
    func   east: code-block buffer, encoder and rate matcher      +33.3 ps
    func   channel mouths                                          +42.4 ps
    shift  west                                                  +5615.1 ps
    shift  centre                                                  +658.4 ps
    shift  east                                                  +5640.4 ps
    shift  channel mouths                                         +9153.6 ps

In functional mode no region has room for a full x1 stage with 30 um of wire (about
50 to 65 ps) on its worst path, so a change must join paths with more slack than the
region's worst, which the change's own timing finds. Shift mode runs at 10 ns, and its
worst in the centre is the APB bridge's write flag.

Views check
-----------

``make views-check`` on f08's views failed in the shift mode at SS::

    views check: slow func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: slow shift scan_in[0]         setup     -116.9    -124.1       +7.2  FAIL
    views check: slow shift scan_in[15]        setup       32.6      28.6       +3.9  FAIL
    views check: slow shift, 8 arcs, 2 over 3.0 ps, 2 not modelled
    views check: fast func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: fast shift, 8 arcs, 0 over 3.0 ps, 2 not modelled

The first flops of chains 0 and 15 are now spare flops (spare_00_00_sdfh_0 and
spare_apb_sdfh_0), whose D pins are tied low. The Liberty view is written in the
functional mode, and there the worst scan-input edge at SI is the falling one, with 11.4 ps
of setup. In the shift mode the constant D leaves the rising edge worst, with 15.1 ps, so
the block and its model part by more than the 3 ps tolerance. With D of
spare_00_00_sdfh_0 moved onto a switching net in a scratch session, the shift mode's worst
edge became the falling one with 11.4 ps, as in the functional mode, which confirms the
cause. In both failures the model asks for the earlier arrival, by 7.2 and 3.9 ps, so a
SoC that times scan_in[0] and scan_in[15] against it in the shift mode is pessimistic, at
a 10 ns shift clock. The check stays failing and is listed open. The fix for the next
layout is to keep spare flops off the head of a chain, which changes the chain order and
so needs a new layout and sign-off. The self-test still rejects a model with every
clock-to-output arc 25 ps late.

Reports
-------

``make pin-order`` on f08's routed DEF found the same pins and positions as
``doc/pin_order.csv``. ``make clock-report`` and ``make region-slack`` ran on f08's final
database; their figures are in the integration notes and above. They are reports, not part
of ``make signoff``.
