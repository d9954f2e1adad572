Top run 08: whole sign-off of run 05
====================================

Run
---

``signoff run signoff/agu_top.toml -j 4`` on the finished top of run 05
with the bump plan as power sources.  The run was stopped after 72
minutes, with its design rule check in window 70 of 416.  Crossings, and
power and drop with each slice's own power, were run again afterwards
with the entries that the first run asked for, each with its own output
folder.

Result
------

=================  ======  ================================================
Check              Result  Figure
=================  ======  ================================================
structure, rtl     pass    the buffers' nets renamed after run 04
equiv              pass    clock gate copies included
crossings          pass    8 of 8, after the register port's entries
grid, placement    pass
routing, lvs       pass    lvs traced to the slice's pins
parasitics         pass
corners, sdc       pass
constrained        pass
exceptions         pass
clocks             pass    16 of 16
gatesim, bench     pass
power              pass    342.7 mW with 41.9 mW a slice
slack              fail    setup func SS -330 ps, 1984 of 20565 ends;
                           func TT -97 ps, 3 ends; hold met everywhere
electrical         fail    112 pins over their slew limit at SS, worst
                           u_slice0/scan_en 338 ps against 198 ps
ir                 fail    2.65% VDD, 2.75% VSS, at the slices' middles;
                           0.18% and 0.22% without the slices' power
drc                open    markers in every window checked, most of them
                           via enclosure rules on V2 to V7
levels and later   open    not reached
=================  ======  ================================================

Diagnosis
---------

The open items stand in the pending list with their figures.  The drop
at the slices comes from each slice's power going in at one node in its
middle; the spine itself drops 0.15% at the workload's activity.
