Run f03, the hand-off views and their check against the block
==============================================================

Run f03 is the committed flow of f9b4808 rebuilt (``make gds``, 32 minutes). The input stamps of
its floorplan stage match the committed settings, floorplan script and Makefile. The layout flow
read setup +18.9 ps (SS) and hold +10.2 ps (FF) after the ECO, and the final stage reported
201,404 fill and decap cells and 12 DRC markers. The die is 418.446 by 280.260 um.

The hand-off views were then built by ``make views`` and checked by ``make views-check``, both
from the working tree that adds them. The make runs used a copy of f03's ``build/final``, so the
chain's own build folder was only read.

Views
-----

``make views`` writes these files into ``build/views``. Each corner's Liberty is written in a
session that loads that corner alone, from the functional constraints less their
``set_driving_cell`` lines.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
belay_harq.gds              merged layout, copied from the final stage
belay_harq.v                final netlist, with the fill, decap and tap cells
belay_harq_pg.v             the same netlist with VDD and VSS connected
belay_harq.lef              abstract for the SoC (see below)
belay_harq_{corner}.lib     timing model at slow, typical and fast
belay_harq_{corner}.spef    parasitics at slow, typical and fast
belay_harq_{mode}.sdc       constraints of func and shift, with propagated clocks
==========================  ==============================================================

The kit's extraction rules hold one model, and the final stage extracts once and times both of
its corners from that file. Each corner's SPEF is therefore a copy of the final SPEF, and each
corner's model is built from its own copy. A fresh extraction in a session of its own (run on
the database of the earlier 18:40 build) gave the same values as the final stage's file, with a
different node numbering on one net.

Each mode's SDC is written after the parasitics are read, so the reference pins of the port
delays follow the routed clock tree. They are not the pins named in ``build/final/belay_harq.sdc``,
which the final stage writes before its extraction (``u_enc.cw_data[227]`` against
``u_seg.slot_3[197]`` for the core ports, for example). The mode SDCs keep the driving cells,
because they are the block's constraints as signed off.

Abstract
--------

On M1 to M7 and on the threshold-voltage layers the abstract is one obstruction over the whole
die, as with ``write_abstract_lef -bloat_occupied_layers``. On M8 and M9 it holds the shapes as
drawn, so the SoC may route over the block between the straps:

* M8: 52 obstruction shapes, which are the horizontal straps of both supplies (not pins) and
  the keep-out.
* M9: the vertical straps are the VDD (38 shapes) and VSS (37 shapes) pins, and the same
  straps and the keep-out repeat among the 76 obstruction shapes.
* Keep-out: the 36 by 36 um square at (170.301, 122.130) to (206.301, 158.130) stands as its
  own obstruction on M8 and on M9. On M1 to M7 it lies inside the die-wide obstruction. The M9
  straps stop 1 um from it.

The signal pins are the same as in the final stage's abstract. That abstract, written with
``-bloat_occupied_layers``, closes M8 and M9 over the whole die as well. The views' abstract
was read back with the technology LEF (532 pins, 141 obstruction shapes). In OpenSTA the slow
model read without a warning, the netlist linked, and both mode SDCs were read on it.

Check
-----

``flow/views_check.tcl`` reads the model's setup, hold and clock-to-output tables at the slew
and load that the block sees (no driving cell, 5 fF plus the model's pin capacitance). It times
the routed database at the same corner, with that corner's SPEF and propagated clocks. For an
input, the block's setup is the data delay from the port, less the capture clock latency, plus
the register's setup time. Its hold is the latency less the data delay, plus the hold time.
For an output, it takes the latest and earliest arrival after the clock edge at the port. A
difference over 3 ps (``VIEWS_TOLERANCE``) fails the check. Values are in ps.

==================  ==============  ======  ========  ====  ======  ========  ====
Port                Arc             SS lib  SS block  Diff  FF lib  FF block  Diff
==================  ==============  ======  ========  ====  ======  ========  ====
ingest_tdata[0]     setup           -50.6   -50.6     0.0   -60.6   -60.6     0.0
ingest_tdata[0]     hold            154.6   154.6     0.0   119.1   119.1     0.0
ingest_tdata[127]   setup           -68.4   -68.4     0.0   -65.2   -65.2     0.0
ingest_tdata[127]   hold            176.5   176.5     0.0   125.0   125.0     0.0
cmd_data[12]        setup           -30.6   -30.6     0.0   -40.2   -40.2     0.0
cmd_data[12]        hold            171.1   171.1     0.0   115.2   115.2     0.0
cmd_data[63]        setup           -58.6   -58.6     0.0   -51.5   -51.5     0.0
cmd_data[63]        hold            187.9   187.9     0.0   127.2   127.2     0.0
event_tready        setup           51.7    51.7      0.0   7.3     7.3       0.0
event_tready        hold            174.9   174.9     0.0   119.4   119.4     0.0
out_tready          setup           75.9    75.9      0.0   21.6    21.6      0.0
out_tready          hold            210.1   210.1     0.0   127.7   127.7     0.0
apb_pwdata[0]       setup           72.5    72.4      0.0   29.9    29.9      0.0
apb_pwdata[0]       hold            -8.9    -8.9      0.0   3.8     3.8       0.0
apb_pwdata[31]      setup           72.9    72.9      0.0   30.1    30.1      0.0
apb_pwdata[31]      hold            -9.6    -9.6      0.0   3.2     3.2       0.0
event_tdata[0]      output, late    486.3   486.2     +0.1  273.7   273.6     +0.1
event_tdata[0]      output, early   460.3   460.4     -0.2  261.4   261.6     -0.2
event_tdata[31]     output, late    530.1   529.9     +0.2  291.4   291.3     +0.1
event_tdata[31]     output, early   505.7   505.9     -0.2  280.5   280.7     -0.2
out_tdata[0]        output, late    515.1   514.8     +0.3  280.7   280.5     +0.2
out_tdata[0]        output, early   488.3   488.7     -0.4  269.9   270.0     -0.1
out_tdata[127]      output, late    484.4   484.2     +0.2  270.0   269.9     +0.1
out_tdata[127]      output, early   461.1   461.4     -0.2  258.8   259.0     -0.1
apb_prdata[0]       output, late    204.9   204.8     +0.1  104.3   104.2     +0.1
apb_prdata[0]       output, early   182.1   182.1     0.0   98.0    98.0      0.0
apb_prdata[31]      output, late    194.5   194.4     +0.1  99.9    99.7      +0.2
apb_prdata[31]      output, early   172.1   172.1     0.0   93.6    93.6      0.0
scan_in[0]          setup           -76.1   -76.1     0.0   -68.5   -68.5     0.0
scan_in[0]          hold            none    164.5     \-    none    121.0     \-
scan_in[15]         setup           40.3    40.3      0.0   16.6    16.6      0.0
scan_in[15]         hold            none    8.8       \-    none    11.4      \-
scan_out[0]         output, late    419.6   419.2     +0.4  247.7   247.5     +0.2
scan_out[0]         output, early   396.9   397.0     0.0   238.7   238.7     0.0
scan_out[15]        output, late    186.8   186.7     +0.1  97.8    97.7      +0.2
scan_out[15]        output, early   175.2   175.2     0.0   93.7    93.7      0.0
==================  ==============  ======  ========  ====  ======  ========  ====

The scan ports are timed in the shift mode against the same models::

    views check: slow func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: slow shift, 8 arcs, 0 over 3.0 ps, 2 not modelled
    views check: fast func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: fast shift, 8 arcs, 0 over 3.0 ps, 2 not modelled

The setup and hold arcs of the models carry the block's on-chip variation derates, but the
clock-to-output arcs do not. With the derates left on in the block, the core outputs read 23 to
26 ps apart at SS and the APB outputs 9 to 10 ps (out_tdata[0]: 515.1 in the model, 540.6 late
in the block), which is the 5% of the derates. The check therefore times the outputs without the derates. The SoC must derate the
block's arcs as it derates its own cells, or its output timing is 5% optimistic. The
functional models have no hold arc on scan_in, since the functional constraints declare none.
Hold on the scan inputs at the SoC must come from the shift constraints or from flat timing.

The self-test (``make views-check-selftest``) adds 25 ps to every clock-to-output table of a
copy of the slow model, and the check rejects it::

    views check: slow func out_tdata[0]       late       540.1     514.8      +25.3  FAIL
    views check: slow func, 28 arcs, 12 over 3.0 ps, 0 not modelled
    views-check-selftest: rejected as it should be

Not run
-------

``make views`` stops at the typical model, as in f02: one clock pin reads 60.2 ps of slew
against the limit of 60 ps (65.5 ps at SS, 58.9 ps at FF). The typical model above was written
for inspection from a copy of the views script without that stop, outside the repository, and is
not a hand-off view until the clock tree is mended. The check covers SS and FF only. Sign-off was
not run on f03. The abstract and models were not read into an SoC, the power netlist was not
compared with the layout, and the copied GDS was not opened.

Run f04
-------

The views of f04, the signed-off layout, were built by the same ``make views`` in the chain
of that run, and ``make views-check`` was repeated on them::

    views check: slow func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: slow shift, 8 arcs, 0 over 3.0 ps, 2 not modelled
    views check: fast func, 28 arcs, 0 over 3.0 ps, 0 not modelled
    views check: fast shift, 8 arcs, 0 over 3.0 ps, 2 not modelled

The largest difference between a model and the block's own timing was 0.5 ps. The two arcs
not modelled are the hold of scan_in[0] and scan_in[15] in the shift mode, as in f03.
