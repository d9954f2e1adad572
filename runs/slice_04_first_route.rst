Slice run 04: first route
=========================

Run
---

Global route on M2 to M5 (clocks M4 and M5) with 25% of each layer's
capacity held back, repair on the global routes, incremental global route,
detailed route, and an extraction for the report.

Result
------

==================================  ===========================
Figure                              Value
==================================  ===========================
Global route                        no overflow; 10 gcell edges
                                    over the adjusted capacity,
                                    all with free tracks
Setup WNS at global route           -115.1 ps (before repair)
Ends failing setup at global route  798 (before repair)
Router violations                   0, after 8 iterations
Stage time                          38 s
Setup WNS / TNS reported            -88.3 ps / -453.6 ps
Hold WNS reported                   +5.3 ps
==================================  ===========================

Diagnosis
---------

The extraction at the end printed that timing keeps the parasitics it had
until the extracted ones are read back, and the finish stage warned that
the placed design had no wire parasitics.  The reported slacks after
detailed routing were therefore not those of the routed wires, and the ECO
stage had repaired on the same stale view.

Fix
---

Every stage that extracts now writes the SPEF and reads it back before it
times anything (run 05).
