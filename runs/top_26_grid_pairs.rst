Top run 26: the grid's M8 pairs at the grid stage, with the held tree
=====================================================================

Top run 21 found that drawing two more M8 pairs over each slice row at the
grid stage moved the routed tree and put its latest tap 18 ps later, so the
pairs went in at the finish stage instead. With the tree held (top run 25,
try d) we ran that grid variant again: the grid stage now draws the 20
pairs and their 4,560 vias to M7 and 1,000 to M9, by the same query as the
finish stage did, and the finish stage no longer touches the grid. Every
other script was that of top run 25 try d, at 8 threads, from the grid
stage on.

Taps
----

The tree stage's held routes are the same in both runs, net by net in the
DEF, and so is its tap report. After routing, before the ECO sizes the taps
again, the taps read (ps, derated, the flow's extraction):

==========  ========  ========  ======  ========  ========  ======
tap         SS, 25d   SS, 26    change  FF, 25d   FF, 26    change
==========  ========  ========  ======  ========  ========  ======
top0        338.6     338.8     +0.2    233.4     233.5     +0.1
top1        339.3     339.1     -0.2    233.8     233.6     -0.2
top2        335.3     335.6     +0.3    230.4     230.6     +0.2
top3        335.2     335.3     +0.1    230.2     230.3     +0.1
u_slice0    338.1     338.4     +0.3    233.3     233.5     +0.2
u_slice1    338.9     338.8     -0.1    233.7     233.6     -0.1
u_slice2    333.5     333.7     +0.2    229.9     230.0     +0.1
u_slice3    334.2     334.4     +0.2    230.4     230.5     +0.1
u_slice4    333.1     333.3     +0.2    228.7     228.8     +0.1
u_slice5    333.5     333.7     +0.2    229.9     230.1     +0.2
u_slice6    338.9     338.9     0.0     233.7     233.7     0.0
u_slice7    338.1     338.4     +0.3    233.3     233.5     +0.2
==========  ========  ========  ======  ========  ========  ======

Every tap moved by 0.3 ps or less, against 18 ps with the tree of release
1.1. The ECO then sized three taps differently in the two runs (a step of
one size each), so after it the taps differ by up to 2.1 ps at SS; the
spread is 2.6 ps at SS and 2.4 ps at FF in this run against 3.6 and 2.7 ps
in run 25d, and the latest tap 339.2 against 339.7 ps.

Result
------

=========================  ==============  ==============
figure                     run 25d         run 26
=========================  ==============  ==============
M8 pairs over the rows     finish stage    grid stage
latest tap, SS             339.7 ps        339.2 ps
tap spread, SS / FF        3.6 / 2.7 ps    2.6 / 2.4 ps
setup, SS (flow)           -45.9 ps        +1.6 ps
hold, FF (flow)            +2.5 ps         +3.3 ps
router violations          0               0
=========================  ==============  ==============

The grid stage keeps the pairs, and this run is the layout of release 1.2.
Its static drop is read by the release run's sign-off. The M8 pairs are
the same shapes as in release 1.1, where sign-off read 1.78% on VDD and
1.91% on VSS at SS.
