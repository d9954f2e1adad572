Top run 05: taps evened out on extracted wires
==============================================

Run
---

An ECO stage on the routed top: the extracted parasitics read back, the
twelve tap buffers sized again by their arrivals, hold and setup repair,
incremental route.  Then fillers, GDS and a whole sign-off run.

Result
------

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Tap spread at SS / FF before           19.7 / 14.5 ps
Tap spread at SS / FF after            3.6 / 4.1 ps
Slowest tap at SS                      424.5 ps (380 ps allowed)
Router violations after the ECO        0
Hold buffers                           16,518, 18.1% of cell area
Static drop (default activity)         VDD 2.12%, VSS 1.78%
=====================================  ==============================

Diagnosis
---------

Sizing the taps on extracted wires takes out what the routed detours put
in.  Hold buffers went in at every stage: 6,293 (8.5% of cell area) at
the tree stage, 14,718 (16.6%) after global route, while the taps still
differed by 10 to 20 ps, and 16,518 (18.1%) after the ECO.
The drop rose from 1.4% at placement once the trees, 27,000 buffers and
the hold buffers were in: the top's own power went from 32 to 47 mW.
