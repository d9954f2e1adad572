Release 1.4 run: ECO 2 from a clean checkout
============================================

Commit f881929 was cloned afresh into a folder whose parent also held the
locked limits as ``shared/lock``, with an empty build folder. The commits
after f881929 change only documents, records, the picture and
``runs/signoff.csv``. In that build:

1. make built the slice, release 1.2's top, ECO 1 and ECO 2 from synthesis
   to GDS, with sign-off's extraction of each ECO's start.
2. ``make signoff-slice SIGNOFF_FLAGS=--record`` ran the slice's whole
   sign-off.
3. ``signoff run signoff/agu_top_eco2.toml --only ... --record`` recorded
   ECO 2's figures (design, bench, size, placement, routing, power,
   parasitics, slack, the constraint checks, frozen, goals, corners, clocks
   and the electrical check), since a release run compares with the record
   and may not write it. The release run began while the record run was
   still in its constraint checks; its record check, the last, passed 20 of
   20 items against the written row.
4. ``make signoff-eco2 SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=10`` ran
   ECO 2's whole sign-off with the release bars.
5. Release 1.2's and release 1.3's tops ran every check but the
   design-rule check (``--only`` with all other checks, ``-j 2`` and, for
   the second run of release 1.3's top, ``-j 5``).
6. The project's own checks ran on the tops, as listed below.

This is not one ``make signoff``: that recipe runs three top sign-offs
side by side with their design-rule checks, and a top's check takes about
50 minutes at ten windows at a time on this machine, so the three would
not have ended in the session. The order above gave ECO 2's whole run the
machine first.

Layouts
-------

Every layout is byte for byte what the working build gave, and the two
released tops are release 1.3's::

  agu_slice       final.def edaef1b9...  final.gds 59e47689...
  agu_top         final.def 4036501a...  final.gds 0aa51eaf...   (release 1.2)
  agu_top_eco1    final.def 0dc9497a...  final.gds 5d9872f0...   (release 1.3)
  agu_top_eco2    final.def 91c02cec...  final.gds 2fa08a0e...

  start of ECO 2 against release 1.3
  pass  the start's DEF and GDS are release 1.3's

Verdicts
--------

===========================  ===============================================================
configuration                verdict
===========================  ===============================================================
``agu_slice``                SIGNOFF PASS, 28 passed (its ``--record`` run; record N/A)
``agu_top_eco2``, release    SIGNOFF PASS, 31 passed; antenna, rebuilt and faults N/A
``agu_top`` (1.2)            SIGNOFF PARTIAL, 29 passed; the design-rule check not run
``agu_top_eco1`` (1.3)       SIGNOFF PARTIAL, 30 passed; the design-rule check not run
===========================  ===============================================================

ECO 2's design-rule check ran on 436 windows of the die's 2176 and ended
3049 s into the run, last of its checks. Its bench (12 runs, the reset sweeps in
``core_reset``), coverage and mutants ran on the copy with both patches,
and equivalence and the RTL check compared the layout with that RTL.

The design-rule check of the two released tops was not run again. Their
GDS files are byte for byte those of release 1.3, whose whole runs passed
it on the same 436 windows (release 1.3 record). The first run of release
1.3's top was killed by the kernel for lack of memory 20 minutes in, while
three runs and a flat timing session shared the machine (its checks to
then had passed); it was run again alone and is the one above.

Frozen figures
--------------

==========================  ========  =====
figure                      measured  bound
==========================  ========  =====
cells added                 47        58
cells removed               27        27
cells resized               0         0
cells moved                 0         0
nets rerouted               125       258
==========================  ========  =====

The frozen check keeps ports, pins, pin order, outline, placement and the
clock tree against release 1.3's DEF, with the 22 swept gates, the five
removed registers and the nine added flops excepted, and M8, V8 and M9.
``make check-eco2-tree`` finds the 11 held tree nets equal in the DEF.

Timing before and after
-----------------------

Sign-off's slack, release 1.3's top (its release 1.3 run) against ECO 2's
(this release run), worst endpoint of each mode and corner:

===========================  ===========  ========
sign-off slack (ps)          release 1.3  ECO 2
===========================  ===========  ========
``func`` setup, SS           +31.4        +30.6
``func`` hold, SS            +30.6        +30.6
``func`` setup, TT           +153.2       +152.2
``func`` hold, TT            +17.6        +17.6
``func`` setup, FF           +215.5       +213.9
``func`` hold, FF            +10.9        +10.3
``shift`` setup, SS          +4474.2      +4476.1
``shift`` hold, SS           +30.6        +30.6
``shift`` setup, FF          +4734.7      +4731.0
``shift`` hold, FF           +10.9        +10.3
===========================  ===========  ========

The worst setup is still the port path into ``u_slice3`` from
``rd3_ready``, and the worst hold at FF the port path from ``ret6_data``
into ``u_slice6``, as in release 1.2. Both move because the port budgets
refer to the register nearest the mean clock arrival, which the new flops
move. The register port's own paths keep more than 500 ps of setup at SS.
Power is 320.76 mW at SS, and the drop 1.78% on VDD and 1.91% on VSS, as
in release 1.3.

Own checks
----------

Each top's own checks read sign-off's SPEF of both levels from this
build: ECO 2's from its record run (the same layout and extraction as its
release run), the others' from their runs above. Flat timing, the cut-tree
reading, the targets, the floorplan check (64 of 64), the scan shift
through every chain and the four-state check pass on all three tops, and
the bad-input cases of flat timing and the targets script fail as they
should (run with release 1.2's top).

==========================================  ============  ============
flat timing on sign-off's SPEF, ``func``    release 1.3   ECO 2
==========================================  ============  ============
setup at SS                                 +45.9 ps      +45.9 ps
hold at SS                                  +30.6 ps      +30.6 ps
hold at FF                                  +10.8 ps      +10.8 ps
insertion at SS (derated)                   554.2 (582.0) 557.2 (585.0)
skew at SS (derated)                        59.1 (111.5)  62.0 (114.6)
tap spread at SS (derated)                  5.4 (5.6)     5.4 (5.7)
latest tap at SS (derated)                  338.1 (355.0) 338.1 (355.0)
==========================================  ============  ============

Release 1.3's column is from its own checks in this build (its SS session
read sign-off's extraction of ECO 2's start, which is release 1.3's layout). All twelve taps read the same in both, to the
0.1 ps printed, so ECO 2 moves no tap. The latest sink is now
``u_reg_port.u_core_side.u_sync_pending.stage1``, a flop that ECO 2 added on
a leaf of the register port's tree, 3.0 ps later than release 1.3's latest
sink. On ECO 2's top the hold cells are 2.6% of the cell area and no cell
is SLVT; chain 9 (``cfg_clk``) has 80 flops, and the cut-tree reading puts
the latest tap at 325.1 ps.

Not checked
-----------

- The design-rule check of release 1.2's and release 1.3's tops (above).
- ``make handoff`` ran on this build and wrote 44 files. Its manifest
  names the commit as modified, since the build's checkout held this
  run's ``runs/signoff.csv``.
