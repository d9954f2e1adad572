Slice run 09: first whole sign-off
==================================

Run
---

``signoff run signoff/agu_slice.toml -j 4 --out build/signoff/agu_slice`` on
the routed slice: 27 minutes on 4 jobs.

Result
------

Passed: lock, design, size, equiv, rtl, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions.  Not applicable: frozen, antenna (the kit has no
antenna rules), rebuilt, levels, goals, faults.

==============================  =====================================
Check                           Failure
==============================  =====================================
slack                           ``rst_n`` to ``ret_ready``: -21.3 ps at
                                SS; 3 ends, 58.1 ps in all
crossings                       ``rst_n`` reaches 2517 clock-gate
                                enables and registers combinationally
structure                       32 constant outputs not listed
bench, coverage, mutants,       ``core_reset`` fails on the RTL at
gatesim                         cycle 3579 (register 2 reads 0)
record                          no row yet in ``runs/signoff.csv``
==============================  =====================================

==============================  ==========
Figure                          Value
==============================  ==========
Cell area                       5482.4 um2
Core area                       20385 um2
Wire length                     298050 um
Power                           41.9 mW
Setup slack                     -21.3 ps
Hold slack                      +12.3 ps
DRC markers in judged rules     0
==============================  ==========

Diagnosis
---------

The slack miss is run 03's reset path with the mean clock arrival at
213 ps.  The crossings failure has the same root in the netlist: the reset
synchronizer's scan bypass (``scan_en ? rst_pin_n : stage2``) came out of
synthesis as an OA222 with a consensus term, so the raw pin keeps an arc
into the reset tree with ``scan_en`` at 0.  The constant outputs are the
ring record's reserved bits 71:42 and its sector bits 1 and 3, which the
interface never sets.  The bench failure is in the RTL and shows on every
netlist alike.

Fix
---

The constant outputs are listed under ``[[allow]]`` in
``signoff/agu_slice.toml``.  The other misses stand in ``signoff/pending``
with their figures; the slack and crossings rows need changes in the
constraints and in the synthesis of the reset synchronizer.

A second whole run on the same layout, with the constant outputs listed and
``--record``, took 33 minutes.  structure passed; slack and crossings were
open on their pending rows; bench, coverage, mutants and gatesim passed
their runs, since the RTL's bench failure had been mended meanwhile, and
failed only on the pending rows that named it, which were then removed.
It wrote the first ``runs/signoff.csv``.
