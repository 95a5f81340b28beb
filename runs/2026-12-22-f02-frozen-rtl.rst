Run f02, the frozen RTL through layout
======================================

Run f02 built the frozen RTL (c7904cc) with the placement script that holds the port
buffers (11ff0e0) from a clean build folder to a merged GDS in 27 minutes. The func.sdc
exception from presetn to apb_pready and apb_pslverr was dropped while it ran (commit after
d92b69f), because the early run of CI found that it no longer matched any path.

====================  ==============  ============
Stage                 Setup (SS)      Hold (FF)
====================  ==============  ============
clock tree            +33.8 ps        +10.5 ps
detailed route        +37.1 ps        +8.1 ps
ECO, shift mode       +649.6 ps       +10.2 ps
ECO, functional       +18.9 ps        +10.2 ps
====================  ==============  ============

Only two sign-off groups were run on it::

    PASS  structure    7 of 7 items passed
    FAIL  crossings    5 of 6 items passed
            fail pending/reset/rst_n: nothing fails under the pending row belay_harq:crossings:reset/rst_n: remove the row

The reset crossing of f01 is therefore closed by the kit-cell bypass, and its pending row
was removed. event_tready now reaches logic through a buffer.

The view stage stopped the chain: one clock pin read 60.2 ps of slew at the typical corner
(65.5 ps at the slow corner), against the limit of 60 ps, so the Liberty views of f02 were
not written. Slack, electrical, IR, DRC and LVS were not run on f02.
