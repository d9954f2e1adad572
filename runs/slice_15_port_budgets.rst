Slice run 15: port budgets for the top's derates
================================================

Cause
-----

The top's clock-tree stage (top run 09) missed setup on every ``secN_ready``
and ``rdN_ready`` path by 49 to 67 ps::

  Startpoint: sec5_ready (input port clocked by clk)
  Endpoint: u_slice5 (rising edge-triggered flip-flop clocked by clk)
    530.02  clock network delay (propagated)
    365.00  input external delay
     30.10  input5603/Y (BUFx2_ASAP7_75t_L)
     20.20  u_slice5/sec_ready (agu_slice)
    281.90  clock network delay (propagated), capture at u_slice5/clk
   -283.76  library setup time
    -66.90  slack (VIOLATED)

The top counts a port delay from its registers' mean arrival (530 ps, late
derate), and the slice's registers are captured from the tap's early
arrival plus the slice's own mean (282 + 199 ps). The budgets had kept 10 ps
for that difference and 30 ps for the port buffer and wire, where 50 and 50
were seen.

Fix
---

The slice's rd and ret budgets go from 495 to 555 ps and sec from 405 to
465 ps, in and out. The top's trees were also balanced to the slice's mean
register arrival instead of its latest register (top run 09).

Result
------

Whole sign-off of the rebuilt slice with ``--record`` (30 minutes, 4 jobs):
``SIGNOFF PASS agu_slice: 27 passed``.

==============================  ==============  ==============
Figure                          Run 13w         Run 15
==============================  ==============  ==============
Setup slack (func, SS)          +43.1 ps        +23.8 ps
Hold slack (func, FF)           +12.7 ps        +12.1 ps
Mean clock arrival (SS)         196.4 ps        200.4 ps
Clock skew / port skew          26.9 / 17.5 ps  28.6 / 15.9 ps
Placed cells                    33195           33039
Cell area                       5306.4 um2      5339.8 um2
Utilization (sign-off's count)  57.2%           54.0%
Power (workload)                41.1 mW         41.2 mW
Static drop                     0.15%           0.15%
==============================  ==============  ==============

At the layout tool's reading one path, ``rd_ready`` to
``u_read_issue.level[2]``, stayed 9.6 ps short; sign-off read the slice
with 23.8 ps to spare. The project's targets script reads 54.0% utilization
(cells, taps and macros over the core), 6.7% of the cell area in hold
buffers and no SLVT cells.

The same layout, rebuilt by the flow of commit bbdf69c into the project's
own build folder (its DEF and GDS byte for byte the same), was run whole
again so that the top's levels check can find the run by its GDS:
``SIGNOFF PASS agu_slice: 28 passed``, the outline goal (core area at most
21,510.3 um2) included.
