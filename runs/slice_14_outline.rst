Slice run 14: outline fixed at 53% of the placed cells
======================================================

Cause
-----

The floorplan sized the core at 53% of the scan netlist, and placement,
the clock tree and hold repair then added about 4.6 points (57.2% routed in
run 13w). The outline is now fixed at RTL freeze from the frozen netlist's
placed cells on the first outline (5,156 um2) and the macros (6,224 um2):
a core of 146.448 x 146.880 um in a die of 148.176 x 149.040 um.

Result
------

On the larger core placement needs fewer repair buffers, so the figures
land below the sizing:

===========================  ============  ============
Stage                        Run 13w       Run 14
===========================  ============  ============
Core                         142.3 um sq.  146.4 x 146.9
Placed utilization           55.6%         51.3%
Routed utilization           57.2%         53.7%
Setup at the layout tool     +19.4 ps      0.0 ps (met)
===========================  ============  ============

The top's H-tree keyed its columns by the clock pin's x, rounded to a
micron; with the new width the rotated row's pin lies a track off the
other row's and the script found five columns. It now keys them by the
slices' centre line. The whole sign-off of this layout was stopped for run
15, whose budgets changed the layout again.
