Pitch of the M8 and M9 straps
=============================

The static drop was estimated on the p02 placement with OpenROAD's ``analyze_power_grid``. Each
page-store bank was given 4 mW and each other macro 1.5 mW, and the cells took the power of a 0.2
toggle rate at SS (93 mW in all). One VDD and one VSS source of 1.6 um stood on the M9 straps in every
50 um square, moved below the keep-out where a square's centre fell in it. M8 and M9 were given
8.4 and 8.9 mohm per um. The supply is 0.63 V, so the budget of 3% is 18.9 mV.

===========================================  ===========  ===========
Grid (M8 and M9 straps 1.6 um wide)          VDD drop     VSS drop
===========================================  ===========  ===========
M8 and M9 at 25 um pitch                     2.72%        2.89%
same, M7 at 5.4 um instead of 10.8 um        2.53%        2.72%
same, M3 at 5.4 um instead of 10.8 um        2.43%        2.64%
M8 and M9 at 12.5 um pitch                   2.29%        2.23%
===========================================  ===========  ===========

The worst points lie in the band below the keep-out, where the logic is densest and the M8 straps
stop at the keep-out. M8 and M9 carry no signals, so their pitch was halved to 12.5 um, which keeps
the M3 and M7 tracks for routing. Run p03 is p02 with that grid.

The cell power is an estimate from a fixed toggle rate, and the clock gates drive their whole gated
net before the tree is built, which puts a large current on one cell. The sign-off IR check at the
routed block, with the workload's activity, is the figure that counts.
