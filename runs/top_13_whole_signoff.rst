Top run 13: chains by clock leaf, and the whole sign-off
========================================================

Run
---

The top flow of commit bbdf69c on the slice of run 15: the chains are
stitched again by clock leaf after the tree, and the ECO makes every weaker
buffer of the scan enable's tree a BUFx6f. Then
``signoff run signoff/agu_top.toml -j 10 --record``, flat timing, the scan
shift, the project's targets and drop scripts.

Layout
------

===========================  ==============  ==============
Figure                       Run 12          Run 13
===========================  ==============  ==============
Cells after the tree         38466           34615
Hold buffers (targets)       16.2%           8.5%
SE pins over slew            82              0
Tap spread SS / FF           5.0 / 13.2 ps   4.5 / 12.8 ps
Pin to the latest tap (SS)   378.6 ps        379.6 ps
===========================  ==============  ==============

The restitch put 8,399 clk flops on chain 8 and 77 cfg_clk flops on chain
9, and removed 44 buffers that the old chains had left idle. The scan shift
of the final netlists read every bit of the 0011 pattern back on all ten
top chains and the slice's chain.

Sign-off timing
---------------

=================  ===========  ===========  ===========
check              SS           TT           FF
=================  ===========  ===========  ===========
setup, func        +12.8 ps     +128.2 ps    +189.0 ps
hold, func         +10.4 ps     -0.07 ps     -8.3 ps
=================  ===========  ===========  ===========

Shift mode reads the same hold figures. The hold misses are 8 port paths
at FF (2 at TT), ``secN_ready`` and ``rdN_ready`` into their slices::

  Startpoint: sec7_ready (input port clocked by clk)
  Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk)
    0.3311  input external delay (at the top's mean arrival, FF)
    0.3454  data arrival time at u_slice7/sec_ready
   -0.0083  slack (VIOLATED)

The same ports keep at least +17 ps of setup at SS (only four ``retN_valid``
paths and ``rd1_ready`` are worse), and a delay cell that adds 8.3 ps at FF
adds about twice that at SS, so a port-by-port ECO has only a few ps of
room; it was not tried. Flat timing of both levels, which reads the slices'
own paths, meets hold on every path at FF (+12.2 ps).

Flat timing
-----------

==========================  ===========  ===========  ===========  ===========
check                       func SS      func FF      shift SS     shift FF
==========================  ===========  ===========  ===========  ===========
setup, all paths            +17.6 ps     +203.5 ps    +4535.9 ps   +4767.0 ps
hold, all paths             +35.8 ps     +12.2 ps     +35.8 ps     +12.2 ps
clock insertion (latest)    660.5 ps     439.7 ps     660.5 ps     439.7 ps
clock skew (all pins)       174.1 ps     123.3 ps     170.7 ps     120.3 ps
==========================  ===========  ===========  ===========  ===========

The latest clock pins are the slices' SRAMs, 250 ps from their tap at SS,
each behind a buffer of its own hung on a leaf's feed net; the slices'
earliest flops sit at 166 ps.

Drop
----

Sign-off's drop check reads 2.78% on VDD and 2.29% on VSS at the middles of
slices 1 and 3, where it puts each slice's 41.2 mW at one node. The
project's stand-in (``make drop-top``) reads 0.83% and 1.53%; the worst VSS
point lies in the spine's router stretch at x = 152 um, 17 um from the
nearest VSS bump.

Whole sign-off
--------------

The first whole run (``-j 10``, 63 minutes, most of it the design-rule
check on 436 windows of 10 um) ended::

  SIGNOFF FAIL agu_top (not signed off): 26 passed; failed: levels;
  open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check but three passed: the design-rule check found no marker beyond
the classes that stock blocks break (447,854 of those), and LVS, routing
(0 router violations), clocks, electrical, crossings, equivalence, the
bench, coverage and mutants passed. Slack and drop are open under their
pending rows. Levels failed because the slice's whole run had been made on
a build folder outside the project, and a run's inputs name only files
inside it, so the top could not match the slice's GDS to that run. The
slice and then the top were run whole again from the project's own build
folder (below).

===============================  =======================
Figure (first whole run)         Value
===============================  =======================
Setup slack (func, SS)           +12.8 ps
Hold slack (func, SS / TT / FF)  +10.4 / -0.07 / -8.3 ps
Mean clock arrival, top (SS)     541.8 ps
Clock skew, top's registers      33.5 ps
Placed cells (top only)          32263
Synthesized cells (top only)     16822
Power (workload, both levels)    335.7 mW
Wire length                      354531 um
DRC violations (judged rules)    0
===============================  =======================

The second whole run (``-j 13``, 56 minutes), after the slice's run 15w,
reads the slice's run by its GDS and passes levels::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  design       14 of 14 items passed, 61 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 86 s
  PASS  crossings    9 of 9 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 109 s
  PASS  coverage     3 of 3 items passed, 119 s
  PASS  rtl          6 of 6 items passed, 146 s
  PASS  placement    4 of 4 items passed, 268 s
  PASS  grid         7 of 7 items passed, 332 s
  PASS  gatesim      24 of 24 items passed, 336 s
  PASS  parasitics   3 of 3 items passed, 342 s
  PASS  electrical   13 of 13 items passed, 344 s
  PASS  corners      11 of 11 items passed, 348 s
  OPEN  slack        38 of 42 items passed, 350 s
  PASS  macros       7 of 7 items passed, 429 s
  PASS  power        4 of 4 items passed, 576 s
  PASS  routing      6 of 6 items passed, 805 s
  OPEN  ir           0 of 2 items passed, 970 s
  PASS  lvs          7 of 7 items passed, 1128 s
  PASS  mutants      2 of 2 items passed, 1306 s
  PASS  clocks       16 of 16 items passed, 2071 s
  PASS  exceptions   3 of 3 items passed, 2071 s
  PASS  constrained  19 of 19 items passed, 2072 s
  PASS  sdc          21 of 21 items passed, 2082 s
  PASS  drc          3 of 3 items passed, 3242 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN agu_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's, and the levels check counts 205,289 cells
over both levels (the plan's estimate is about 206,000). The two open checks stand under their
pending rows: hold at TT and FF on the port paths above, and the drop as a
``tool:`` row, with the project's ``make drop-top`` standing in (0.83% on
VDD, 1.53% on VSS, also over the top's 1.5%).
