Top run 06: denser grid and tap sizing at global route (not adopted)
====================================================================

Run
---

Two changes together, in a folder of their own: the grid of run 03's last
row (wide M5 every 1.35 um, M6 every 2.7 um in the spine, M7 every 2.7 um),
and the taps sized on the global routes before hold repair, with a hold
margin of 2 ps in place of 5.

Result
------

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Static drop on the routed cells        VDD 1.33%, VSS 1.06%
Slowest tap at global route            498.5 ps (434.8 ps before)
Tap spread at global route, SS / FF    31.7 / 27.6 ps (10.9 / 8.4)
Detailed route, 16 minutes in          484 violations, still working
=====================================  ==============================

Diagnosis
---------

M7 straps every 2.7 um take the tracks that the H-tree's vertical runs
and the spine's vertical wiring need, so the tree detoured further and
the router slowed.  We stopped the run and kept the grid of run 05; a
grid that feeds the arithmetic in the spine without M7 over the slices
(M5 and M6 alone, or the spine's logic spread wider) is still to be
found.
