Release 1.0: make signoff from a clean checkout
===============================================

Run
---

Commit efb95eb was cloned afresh, its build
folder linked to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record``
was run in it: both levels from synthesis to GDS, the sign-off command's
whole run on each, and the project's own checks. The record option renewed
``runs/signoff.csv`` with the run's figures. The slice's and the top's
final DEF and GDS were byte for byte those of slice run 20 and top run 19.
Then ``signoff run --release`` ran on both levels in the same build, and
``make handoff`` built the hand-off folder.

Sign-off
--------

The whole run of each level (``make signoff``, 140 minutes in all with two
other runs on the machine)::

  SIGNOFF PASS agu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN agu_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  OPEN  ir           0 of 2 items passed, 852 s
          fail drop/VDD: 2.2631 % (at most 1.5), 15.8 mV at u_slice1 (236.346, 259.224)
          fail drop/VSS: 2.2369 % (at most 1.5), 15.7 mV at u_slice3 (548.49, 259.22)
  PASS  drc          3 of 3 items passed, 5430 s

The slice's release run (``signoff run --release``, 21 minutes)::

  PASS  faults       3 of 3 items passed, 17 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS agu_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The top's release run (93 minutes), in which nothing may be open, so the
drop fails it; its three faults were caught::

  PASS  faults       3 of 3 items passed, 13 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL agu_top (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt

Own checks
----------

``make signoff`` ran the project's checks after the sign-off command,
each to its end::

  PASS  flat func slow         PASS  flat func fast
  PASS  flat shift slow        PASS  flat shift fast
  pass clock insertion   576.9 ps against 600 (  605.7 ps derated), 66217 clock pins of both levels
  pass clock skew         58.6 ps against 100 (  113.4 ps derated), 66217 clock pins of both levels
  pass VDD static drop 0.74% (4.7 mV) against 1.5%, 8 slices at 41.2 mW
  FAIL VSS static drop 1.60% (10.1 mV) against 1.5%, 8 slices at 41.2 mW
  PASS  slice targets: 4 passed, 0 failed
  PASS  top targets: 2 passed, 0 failed
  targets failed the all-SLVT slice
  60 passed, 0 failed                      (floorplan check of the top)
  scan shift scan_slice_tb: pass in 2 s    (one chain, 0 wrong bits)
  scan shift scan_top_tb: pass in 4 s      (ten chains, 0 wrong bits)
  xcheck with tests/xcheck/xcheck_resets.sv: pass in 0 s

make ends with an error, as it must while the drop stand-in fails.

==============================  ==============  ==============
Figure                          slice           top
==============================  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF OPEN
Setup slack at SS               +28.3 ps        +22.0 ps
Hold slack at FF                +11.4 ps        +6.0 ps
Power (workload, TT)            41.1 mW         336.1 mW
Static drop                     0.15%           2.26% / 2.24%
Cells (synthesis)               23,427          16,813
Cells over both levels                          203,536
Cell area                       5272.3 um2      5729.6 um2
Mean clock arrival at SS        203.3 ps        563.7 ps
Mutants caught                  93% / 85%       100% / 100%
Design-rule markers judged      0               0
==============================  ==============  ==============

Open
----

The top's static drop (row ``agu_top:ir:drop/*``) and the project's
stand-in for it (row ``top_drop``) stay open, each with its figure, cause
and the attempts that missed it in ``signoff/pending``. The lock check had
nothing to compare in the clone, which lies outside the project's own
folder tree, and reads N/A there.

Hand-off
--------

``make handoff`` in the same clone took 3.6 minutes and wrote 35 files
(771 MB) with their manifest: both levels' GDS, routed database, LEF,
Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode, and the
flat timing reports. The manifest marks the commit as modified, since the
record option had renewed ``runs/signoff.csv`` in the clone.
