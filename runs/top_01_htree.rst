Top run 01: H-tree at placement
===============================

Run
---

The scripted H-tree from the clock pin at the northeast corner: one buffer
in the corner, two more down the east margin and along the spine to the
root between columns 1 and 2, then one level each to the column pairs and
the columns, and twelve taps at the column points (eight slice taps and
four roots of the top's own trees).  LVT buffers, spans of at most 160 um,
M6 and M7 at twice the spacing.  Tap sizes are chosen by their arrival.
Timed on placement wires, first against the placed slice's abstract, then
against the routed slice's views.

Result
------

=====================================  ===============  ==============
Figure                                 placed abstract  routed views
=====================================  ===============  ==============
Slice clock pin capacitance            1155 fF          2.4 fF
Slowest tap at SS                      702.9 ps         317.5 ps
Tap spread at SS / FF                  377.6 / 300.0    1.4 / 0.9 ps
Tap report                             FAIL             PASS
=====================================  ===============  ==============

Diagnosis
---------

The placed abstract has no clock tree, so every slice register loads its
clock pin: the tap report failed on it, as it should.  Against the routed
views the tree meets 20 ps easily at placement.  A rule of twice the width
on M6 and M7 took 65 ps off the estimate, but the router cannot keep such
wires (run 04), so the rule now only doubles the spacing.
