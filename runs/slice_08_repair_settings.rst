Slice run 08: repair and tree settings against the reset paths
==============================================================

Run
---

Three variants of the clock tree and route stages from one placement, each
against the reset paths of run 03:

1. repair priced at 30% of area for 1% of period, ends within reach closed
   (stopped before routing);
2. the same price, without closing the ends within reach;
3. the tree with a 70 ps slew aim and buffers up to 100 um apart.

Result
------

=============================  ==========  ==========  ==========
Figure (SS, after route)       Baseline    Variant 2   Variant 3
=============================  ==========  ==========  ==========
Insertion delay (tree)         210-219 ps              206-217 ps
Setup WNS                      -74.1 ps    -76.6 ps    -98.2 ps
Setup TNS                                  -355.5 ps   -511.6 ps
Hold WNS                       +5.5 ps     +5.9 ps     +5.4 ps
=============================  ==========  ==========  ==========

The baseline is the route stage of the same netlist with the flow's own
settings.  In every variant the failing ends were the reset paths alone.

Diagnosis
---------

Neither a higher price on period nor a shallower tree shortens the reset
paths: the 168 ps that the constraints leave them is under what the pin,
the synchronizer's output gate, the reset tree across the die and the
output buffer take.

Fix
---

None adopted; the flow keeps its settings.
