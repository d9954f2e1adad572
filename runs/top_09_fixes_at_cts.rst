Top run 09: scan data, reset gate and tree aim at the clock-tree stage
======================================================================

Cause
-----

Sign-off of top run 05 (run 08) missed setup at SS by 330 ps. Three causes
were read from the paths, each confirmed at this run's clock-tree stage:

- ``scan_in[3]`` to ``u_slice3/scan_in`` (-380 ps at the tree stage of the
  first rebuild): 540 um of spine after a func-mode budget of 364 ps, on a
  path that func mode never uses.
- ``u_core_reset_sync.stage2`` to ``u_slice4/strip_valid`` (-135 ps, -364 ps at
  global route): the spine's reset gate on ``strip_valid`` put the wire from
  the west reset synchronizer into every strip bus.
- ``secN_ready`` and ``retN`` ports (-90 ps): the top's trees were balanced to
  the slice Liberty's latest register (240.7 ps), 40 ps behind the slices'
  mean (199.4 ps), which the port budgets count from.

Fixes
-----

Setup from ``scan_in`` is false in func mode (hold stays timed). The spine
drives ``strip_valid`` from its register alone, since a slice forces its own
``strip_ready`` low in reset. The slice's views stage writes its mean
register arrival per corner and the top's trees aim at it.

Result
------

===========================  ============  ============
Clock-tree stage (SS)        Before        Run 09
===========================  ============  ============
Worst setup (layout tool)    -383.6 ps     -66.9 ps
Total negative setup         -12172 ps     -10038 ps
Worst path                   scan_in[3]    sec5_ready
===========================  ============  ============

The remaining misses, all on ``secN_ready`` and ``rdN_ready``, led to slice
run 15. Routing then stopped on an overlap: ``balance_taps`` had grown
``htree_tap_u_slice3`` over a tap cell after the tree's cells were fixed.
The tree's cells are now legalized again after every tap sizing.
