Top run 04: first route and sign-off
====================================

Run
---

Global route on M2 to M7 (clocks M4 to M7, the H-tree M6 and M7), repair,
detailed route, extraction; fillers; GDS merged with the slice's GDS; a
whole sign-off run.

Result
------

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Router violations                      0
Slowest tap at SS, extracted           423.2 ps (380 ps allowed)
Tap spread at SS / FF, extracted       23.3 / 18.3 ps
Sign-off                               stopped: rtl, structure,
                                       crossings, equiv, power and ir
                                       could not read the netlist
=====================================  ==============================

Diagnosis
---------

The router could not keep the H-tree's rule of twice the width (the cuts
under a wide wire must be as wide as the metal), so the tree came out at
the least width, about 100 ps slower than its estimate, and the west
branch 18 um longer than the east one after a detour.  Each tree buffer
and its output net had one name, which the netlist reader refused.  The
buffers' nets now end in _clock.
