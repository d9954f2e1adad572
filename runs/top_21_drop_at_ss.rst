Top run 21: static drop at SS
=============================

Run
---

The limits now judge the static drop at SS (0.63 V) and share the 3% per
rail as 0.3% in a slice and 2.7% at the top. The slice's whole sign-off on
the layout of slice run 20 reads 39.45 mW at SS, 32.56 mW of it in its four
macros, and 0.19% of drop on each rail (1.2 mV), which passes its share.
The top's configuration no longer types each slice's power: the top's run
takes the slice's own run, and so reads 321.1 mW at SS for the block.

On the release 1.0 top (top run 19), sign-off's power and drop checks at
SS (``--only power,ir``) read 321.1 mW and::

  PASS  ir     drop/VDD  2.6749 % (at most 2.7), 16.9 mV at u_slice1 (236.346, 259.224)
               drop/VSS  2.6438 % (at most 2.7), 16.7 mV at u_slice3 (548.49, 259.22)

That passes 2.7% by a few hundredths of a percent, which we don't want to
carry into the ECOs that follow, so we aimed at 2.5% on each rail.

Where the drop is
-----------------

The worst nodes are the slices' own. Sign-off's voltage file holds one node
a slice, at the slice's middle, and its current file shows how the slice's
current gets there: each of the slice's 54 M5 straps of a net takes its
share at the strap's middle row, fed from both sides along the strap. At
``u_slice1`` the 108 M5 segments that end on that row carry 62.6 mA in
all, the whole slice at SS. So the current has to reach the middle row of
every slice. It comes down from the bump rows through the M9 and M8 mesh,
along the vertical M7 straps towards the row, down to the M6 straps and
through the last few um of the slice's 0.12 um M5 straps. Nodes in the
spine, under the middle row of bumps, read less than 1 mV.

To see which layers carry it, we fed the release grid (grid stage, top
run 19's floorplan) to the same open analyzer that sign-off runs, at
sign-off's feed points, with the layer resistances that sign-off's logs
print and each slice at 39.4 mW, in a scratch session that is not part of
the flow. It reads 2.59% on VDD (16.3 mV at ``u_slice1``), close to
sign-off's figure on the finished top. Setting one layer's resistance near
zero at a time:

=========  ===============================
layer      drop at ``u_slice1``, VDD (mV)
=========  ===============================
none       16.3
M5         1.9
M7         7.4
M8         13.2
M6         13.9
M9         14.7
V5 to V8   15.9 to 16.1
=========  ===============================

M5 (mostly the slice's own straps, between the top's M6 crossings and the
middle row) and M7 carry most of the drop. Vias carry almost none. The
bottom row reads 3 to 4 mV less than the top row, because its middle row
lies 0.16 um from an M6 crossing, where the analysis puts the slice's node
on the crossing itself, against 1.26 um of M5 in the top row.

Attempts
--------

M6 and M7 are signal layers of the top (the H-tree runs on them), so we
made the power-only layers above them denser. Each attempt was judged on
the scratch analysis at the grid stage, and the promising ones by running
the top's flow and reading its tap report.

==========================================  ===========  ======================  ==========================
change, made at the grid stage              drop, VDD /  taps after routing,     verdict
                                            VSS          latest and spread (SS)
==========================================  ===========  ======================  ==========================
none (top run 19)                           2.59 / 2.56  378.3 / 21.0 ps         release 1.0
M8 pairs every 8.3 um and four M9 straps    1.66 / 1.91  397.4 / 39.0 ps         dropped, taps
of a net a column, all over the die                      (402.0 after the ECO)
the same, drawn in a grid of each slice's   1.70 / 1.77  391.4 / 18.9 ps         dropped, cut the top's
own                                                                              straps and pins at slices
two more M8 pairs between pairs over the    1.66 / 1.95  404.7 / 35.9 ps         dropped, taps
slice rows, and four M9 straps a column
two more M8 pairs over the slice rows       1.72 / 2.08  396.1 / 30.4 ps         dropped, taps
four M9 straps a column                     not taken    382.7 / 22.8 ps         dropped, taps
==========================================  ===========  ======================  ==========================

Every change to the grid moved the tree's routing, although signals stop
at M7 and none of the changes touched M1 to M7: the global router's results
for the H-tree's nets changed with it, and the detailed router then
jogged ``htree_root_clock`` between M6 and M7 (69 vias on 17 um of M7,
against 21 vias and 0.9 um before, in the run with M8 and M9 over the slice
rows). The tap report's limit of 380 ps from the pin to the taps failed in
every run.

Fix
---

The two more M8 pairs over each slice row, which gave the drop without
any of the spine or the margins, now go in at the finish stage, after
routing (``flow/top/finish.tcl``). The stage finds the grid's M8 pairs, M7
straps and M9 straps by query, adds 20 pairs between the grid's pairs that
lie over a slice row, across the slices' width, with the grid's own vias at
every crossing of the same net (4,560 to M7 and 1,000 to M9). Against the
release layout only M8 shapes and V7 and V8 vias are added: the cells and
every signal net are the same to the byte in the DEF, and the tap report is
unchanged (377.2 ps, 1.5 ps apart at SS).

Sign-off's power and drop checks at SS on the finished top::

  PASS  power  321.1 mW on the run test=workload,seed=9, mode func, corner SS
               each agu_slice counts with the 39.45 mW of its own run
  PASS  ir     drop/VDD  1.7794 % (at most 2.7), 11.2 mV at u_slice1 (236.346, 259.224)
               drop/VSS  1.9146 % (at most 2.7), 12.1 mV at u_slice3 (548.49, 259.22)

========  ===========  ===========  ===========  ===========
rail      top before   top after    slice        stacked
========  ===========  ===========  ===========  ===========
VDD       2.67%        1.78%        0.19%        1.97%
VSS       2.64%        1.91%        0.19%        2.10%
========  ===========  ===========  ===========  ===========

Not checked
-----------

The scratch analysis that chose the layers is not kept in the project, and
its figures are not sign-off's. The whole sign-off of the finished top,
with the rule deck and LVS over the new pairs, passed in the release 1.1
run. The project's own drop analysis of the top (``make drop-top``) is
withdrawn.
