Slice run 12: sign-off of the final layout
==========================================

Run
---

The layout of run 11, first held by
``signoff run signoff/agu_slice.toml --only logic,timing,layout,decks``
(19 minutes on 4 jobs), then by a whole run with ``--record``
(``signoff run signoff/agu_slice.toml -j 4 --record``, 30 minutes).

Result
------

The whole run ends in ``SIGNOFF PASS agu_slice: 27 passed``; frozen,
antenna, rebuilt, levels, goals and faults have nothing to judge, and the
record was written to ``runs/signoff.csv``.  Nothing of the slice stands in
the pending list.

==============================  ==============
Figure                          Value
==============================  ==============
Setup slack (func, SS)          +64.0 ps
Hold slack (func, FF)           +12.0 ps
Hold slack (func, SS / TT)      +35.4 / +19.3 ps
Mean clock arrival (SS)         190.2 ps
Clock skew / port skew          27.0 / 16.5 ps
Clock slew at TT                36.8 ps
Placed cells                    34069
Cell area                       5468.3 um2
Utilisation                     57.6%
Wire length                     294093 um
Wire on M2 / M3 / M4 / M5       55409 / 92680 / 84583 / 61421 um
Vias                            379036
Router violations               0
DRC violations (judged rules)   0
Power (workload)                41.5 mW
Static drop                     0.16% (1.1 mV)
==============================  ==============

Hold cells are 4678 of the 34069 cells, 6.6% of the cell area; 17.5% of
the cells are LVT, 82.5% RVT and none SLVT.
