Placement runs 01 to 03: the trial netlist at both levels
=========================================================

Run
---

``make place-slice`` and ``make place-top`` on the full RTL, four threads,
slow corner, ideal clocks, scan flops swapped in and stitched.

Result
------

=====================  =========  ==========  ==========  ============
level                  cells      cell area   WNS / TNS   static drop
=====================  =========  ==========  ==========  ============
slice, no repair       30,583     5,106 um2   -100 ps /   0.69%
                                              -51.8 ns
slice, with repair     30,583     5,107 um2   0 / 0       0.69%
top                    30,511     4,842 um2   0 / 0       2.7%
=====================  =========  ==========  ==========  ============

What each run decided
---------------------

Timing-driven placement alone left the slice 100 ps short, on the tracker's
compare and the strip queue's pointers. ``repair_timing -setup`` after
placement closed it, so the placement stage now repairs setup.

With M5 strap pairs every 5.4 um the slice dropped 1.63%, over its 1.5%
share. Pairs every 2.7 um give 0.69% and take about 15% of M5.

The scan flops were created after ``global_connect`` and had no supply. The
drop analysis warned of it, and the floorplan check now fails a DEF with a
supply pin off its net. ``global_connect`` runs after the swap and after
repair.

At the top, 673 of the 4,600 M5 pins lay under straps that ran to the die
edge. The core now stops short of the die edge at both levels.

``err`` from slice 3 missed by 37.6 ps at the top: the slice drove it at
469 ps and the wire west took 408 ps. The slice's ``err`` budget became
500 ps, which closed it.

The top's drop of 2.7% sits in the spine, which is about 55% full from the
west edge to x = 400 um. That run fed every strap. Top run 03 takes it on
with a bump plan.
