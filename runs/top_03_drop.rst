Top run 03: static drop
=======================

Run
---

Static drop at SS with each slice drawing 34 mW, at the tool's default
activity, fed at 16 um bumps on a 50 um grid for each rail (a row along
the spine's middle, VSS bumps 25 um east of VDD bumps), M9 straps under
the bump columns.  Grid variants on the placed top, then on the routed one.

Result
------

=========================================================  =========  =========
Grid (spine)                                               VDD        VSS
=========================================================  =========  =========
Stock: M5 2.7 um, M6 5.4 um, M7 10.8 um, M9 43.2 um        2.74 %     2.58 %
Bumps planned, M9 under them                               2.03 %     1.58 %
and M7 every 5.4 um                                        1.75 %     1.66 %
and M5 every 1.35 um (placement)                           1.43 %     1.35 %
Same grid, routed top with trees and hold buffers          2.12 %     1.78 %
and M6 every 2.7 um in the spine (routed cells)            1.72 %     1.40 %
Wide M5, M6 2.7 um in the spine, M7 2.7 um (routed cells)  1.33 %     1.06 %
=========================================================  =========  =========

Diagnosis
---------

The drop peaked in a strip 25 um wide at x = 175 to 200 um across the whole
spine, where XOR arithmetic draws 3.4 mW in 240 um2, six times the spine's
mean.  More M8 over the spine changed nothing; the lower straps did.  The
M9 pitch of 43.2 um missed the bumps, which the planned columns fix.
