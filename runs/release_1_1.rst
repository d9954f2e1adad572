Release 1.1: make signoff from a clean checkout, with the lock compared
=======================================================================

Run
---

Commit ebe0e37 was cloned afresh into a folder whose parent also held the
locked limits as ``shared/lock``, its build folder linked to an empty
folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run in it: both
levels from synthesis to GDS, the sign-off command's whole run on each,
and the project's own checks. The lock check compared the project's
limits with the locked ones at both levels. The record option renewed
``runs/signoff.csv`` with the run's figures. The slice's final DEF and GDS
were byte for byte those of slice run 20, and the top's those of top run
21. Then ``signoff run --release`` ran on both levels in the same build,
the top's alongside the end of the whole run.

Sign-off
--------

The whole run of each level (``make signoff``, 171 minutes in all, with
the two release runs alongside from its 41st minute)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  ir           2 of 2 items passed, 938 s
          drop/VDD: 0.18984 % (at most 0.3), 1.2 mV at u_sram0.u_macro (17.489, 124.608)
  SIGNOFF PASS agu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  lock         2 of 2 items passed, 0 s
  PASS  power        4 of 4 items passed, 779 s
          321.1 mW on the run test=workload,seed=9, mode func, corner SS
          note: each agu_slice counts with the 39.45 mW of its own run
  PASS  ir           2 of 2 items passed, 1145 s
          drop/VDD: 1.7794 % (at most 2.7), 11.2 mV at u_slice1 (236.346, 259.224)
          drop/VSS: 1.9146 % (at most 2.7), 12.1 mV at u_slice3 (548.49, 259.22)
  PASS  levels       1 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 6410 s
  SIGNOFF PASS agu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's release run (``signoff run --release``, 24 minutes)::

  PASS  faults       3 of 3 items passed, 26 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS agu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's release run (111 minutes, started once the top's layout was
built, and judged against the record that the whole run had renewed)::

  PASS  faults       3 of 3 items passed, 15 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS agu_top: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks
----------

``make signoff`` ran the project's checks after the sign-off command,
each to its end::

  PASS  flat func slow         PASS  flat func fast
  PASS  flat shift slow        PASS  flat shift fast
  pass clock insertion   576.9 ps against 600 (  605.7 ps derated), 66217 clock pins of both levels
  pass clock skew         58.6 ps against 100 (  113.4 ps derated), 66217 clock pins of both levels
  pass ring link u_slice7 to u_slice0  setup    301.0 ps, hold     299.2 ps   (func, SS)
  pass ring link u_slice5 to u_slice6  setup    583.7 ps, hold     100.5 ps   (func, FF)
  PASS  slice targets: 4 passed, 0 failed
  PASS  top targets: 2 passed, 0 failed
  targets failed the all-SLVT slice
  60 passed, 0 failed                      (floorplan check of the top)
  scan shift scan_slice_tb: pass in 4 s    (one chain, 0 wrong bits)
  scan shift scan_top_tb: pass in 7 s      (ten chains, 0 wrong bits)
  xcheck with tests/xcheck/xcheck_resets.sv: pass in 0 s

make ended without an error. The tap report of the finished top read the
twelve taps 1.5 ps apart at SS and 7.4 ps at FF, the latest 377.2 ps from
the pin, as in release 1.0.

==============================  ==============  ==============
Figure                          slice           top
==============================  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF PASS
Release run                     SIGNOFF PASS    SIGNOFF PASS
Setup slack at SS               +28.3 ps        +22.0 ps
Hold slack at FF                +11.4 ps        +6.0 ps
Power (workload, SS)            39.45 mW        321.1 mW
Static drop at SS, VDD / VSS    0.19 / 0.19%    1.78 / 1.91%
Cells (synthesis)               23,427          16,813
Cells over both levels                          203,536
Cell area                       5272.3 um2      5729.6 um2
Mean clock arrival at SS        203.3 ps        563.7 ps
Mutants caught                  93% / 85%       100% / 100%
Design-rule markers judged      0               0
==============================  ==============  ==============

Ring links
----------

Flat timing on the release layouts times each ring link on its own
(``<mode>_<corner>_ring.rpt``). The figures equal those of top run 20 on the
release 1.0 layouts to the digit, since the cells and signal routing did
not change: every link has at least 301.0 ps of setup at SS (link 7 to 0)
and 100.5 ps of hold at FF (link 5 to 6), and the ready path back at least
394.6 ps and 120.5 ps. Top run 20 explains why the top's sign-off setup
(+22.0 ps) reads less than flat timing's (+56.7 ps).

``make handoff`` then built the hand-off folder in the same build (43
files, 773 MB, 3.8 minutes). Its manifest names the commit as modified,
since the record option had renewed ``runs/signoff.csv`` and ``make
picture-top`` had redrawn the top's picture in the checkout.

Not checked
-----------

The hand-off folder's files were not read back into another tool.
