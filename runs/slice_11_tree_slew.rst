Slice run 11: a faster tree
===========================

Run
---

Sign-off read the tree of run 10 at a mean arrival of 200.7 ps at SS, just
over the 200 ps that the top's budgets allow the slice.  With setup met by
67 ps, we tried slew aims for the tree from the same placement.

Result
------

=====================================  ==============  ======  =======
Tree (layout tool, SS)                 Insertion       Skew    Buffers
=====================================  ==============  ======  =======
BUFx4 to BUFx12f, default aim (38 ps)  206.4-220.1 ps  13.7    289
BUFx4 to BUFx12f, 50 ps                200.0-214.7 ps  14.7    352
BUFx4 to BUFx12f, 60 ps                195.6-209.7 ps  14.2    131
BUFx6f to BUFx16f, 50 ps               194.2-212.4 ps  18.2    261
=====================================  ==============  ======  =======

The flow now builds the last of these.  Sign-off, slack and clocks alone:

==============================  ==========  ==========
Figure (sign-off)               Run 10      Run 11
==============================  ==========  ==========
Mean clock arrival (SS)         200.7 ps    190.2 ps
Clock skew                      22.1 ps     27.0 ps
Port skew                       14.2 ps     16.5 ps
Clock slew at TT                35.6 ps     36.8 ps
Setup slack                     +66.9 ps    +64.0 ps
Hold slack                      +12.9 ps    +12.0 ps
==============================  ==========  ==========

Layout tool after the ECO: setup +19.1 ps, hold +7.1 ps, cell area
5522.1 um2; hold cells 4678, 6.6% of the cell area; no SLVT cell.
