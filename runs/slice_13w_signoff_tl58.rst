Slice run 13w: whole sign-off at 58 tracked lines
=================================================

Run
---

``signoff run signoff/agu_slice.toml -j 4 --record`` on the layout that the
flow builds from commit 09ebdc9: ``TRACKED_LINES`` at 58 (62 line entries),
the outline still sized at 53% of the scan netlist. The whole run took 31
minutes on 4 jobs.

Result
------

``SIGNOFF PASS agu_slice: 27 passed``. Frozen, antenna, rebuilt, levels,
goals and faults had nothing to judge.

==============================  ==============
Figure                          Value
==============================  ==============
Setup slack (func, SS)          +43.1 ps
Hold slack (func, FF / SS)      +12.7 / +31.9 ps
Mean clock arrival (SS)         196.4 ps
Clock skew / port skew          26.9 / 17.5 ps
Placed cells                    33195
Cell area                       5306.4 um2
Utilization                     57.2%
Power (workload)                41.1 mW
Static drop                     0.15% (1.1 mV)
DRC violations (judged rules)   0
==============================  ==============

The utilization was still 4 points over the plan's 53%, which run 14 takes
up.
