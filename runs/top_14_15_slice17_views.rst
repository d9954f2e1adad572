Top runs 14 and 15: the top on slice run 17's views
===================================================

Runs
----

Top run 14 was the first top built on slice run 17, with two more M8 pairs
over the spine's edges for the VSS drop. Its routed H-tree took detours:
the taps arrived at 411.8 ps at SS after routing against 378.3 ps in top
run 13, and 23 ps apart at FF after the ECO. Top run 15 took the M8 pairs
out again and came out the same (taps 422.3 ps after routing, 418.6 ps
after the ECO). Global routing left an overflow of 523 against 219 in run
13 before its last passes, and the top held about 10% more hold cells.

To tell the slice's views from the flow's changes, the top was rebuilt in a
separate build folder on the views of slice run 15 with the flow of this
commit. Its final DEF was byte for byte that of top run 13, so the shared
route procs and the bump feed points change nothing in the layout, and the
difference comes from the slice's views.

Sign-off's timing and drop checks on top run 15 (``--only slack,ir``)::

  fail setup/func/SS: -0.038304 ns (at least 0), sec6_ready to u_slice6/sec_ready; 16 of 20459 endpoints miss
  fail hold/func/FF: -0.00249 ns (at least 0), sec0_ready to u_slice0/sec_ready; 2 of 20459 endpoints miss
  fail drop/VDD: 2.2633 % (at most 1.5), 15.8 mV at u_slice1 (236.346, 259.224)
  fail drop/VSS: 2.2366 % (at most 1.5), 15.7 mV at u_slice3 (548.49, 259.22)

Diagnosis
---------

Only the feed-through ready ports miss, as in top run 13, but now on setup.
The slice's ready inputs came out of run 17 with less hold to spare than in
run 15 (``sec_ready`` 15.3 ps against 36.2, ``rd_ready`` 13.7 against 39.5
at FF, slice alone), so the top's hold repair put more delay on the shared
part of each feed-through net, which the setup check then lacked.

The drop now reads 2.26% and 2.24% against 2.78% and 2.29% with the feed
points of top run 13, which lay on the bump rows of the old spine. The
worst points are the slices' own supply nodes. The voltage file holds one
row a slice, at its middle::

  u_slice1,VDD,M1,236.3460,259.2240,0.684157
  u_slice3,VSS,M1,548.4900,259.2200,0.015656

The project's stand-in (``make drop-top``) gives a slice the same single
node and reads about 4 mV there, so the node alone does not explain the
figure, and the drop is kept as an open item of the design rather than a
fault of the command.

=====================================  ==============  ==============
Figure                                 top run 13      top run 15
=====================================  ==============  ==============
Taps at SS after the ECO, latest       379.6 ps        418.6 ps
Tap spread at SS / FF                  4.5 / 12.8 ps   15.5 / 30.8 ps
Setup at SS (sign-off)                 +12.8 ps        -38.3 ps
Hold at FF (sign-off)                  -8.3 ps         -2.5 ps
Drop VDD / VSS (sign-off)              2.78 / 2.29%    2.26 / 2.24%
=====================================  ==============  ==============
