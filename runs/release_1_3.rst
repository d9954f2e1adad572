Release 1.3 run: make signoff from a clean checkout
===================================================

The commit ed8ef86 was cloned afresh into a folder whose parent also held
the locked limits as ``shared/lock``, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_SLICE_JOBS=7
SIGNOFF_TOP_JOBS=7`` ran there. It built the slice, release 1.2's top and
ECO 1 from synthesis to GDS, ran the sign-off command's whole run on
``agu_slice``, then on ``agu_top`` and ``agu_top_eco1`` side by side, and
then the project's own checks on both tops. The lock check compared the
project's limits with the locked ones. The commits after ed8ef86 change
only documents, records and ``signoff/pending``.

Layouts
-------

The slice's and release 1.2's DEF and GDS are byte for byte those of
release 1.2, and the ECO's start check passed on them::

  start of ECO 1 against release 1.2
  4036501a2bd8ed55bc972da0564d63dc6befd4d05fb7c68b36161aabb78656d2  final.def
  0aa51eaf1dc0ea3ff81ee270c5472759c9ebafa4c41c97a46acbc5e73c2e60c3  final.gds
  pass  the start's DEF and GDS are release 1.2's

The ECO's DEF and GDS are byte for byte those of top run 29 (DEF
0dc9497a…, GDS 5d9872f0…), built in another folder from the same
commits.

Verdicts
--------

===========================  =============================================================
configuration                verdict
===========================  =============================================================
``agu_slice``                SIGNOFF PASS, 28 passed
``agu_top`` (1.2)            SIGNOFF PASS, 29 passed
``agu_top_eco1``             SIGNOFF PASS, 30 passed (frozen and goals among them)
``agu_top_eco1``, release    SIGNOFF PASS, 31 passed; faults not applicable, none listed
===========================  =============================================================

The whole runs took from 18:01 to 21:29 on 15 cores; each top's
design-rule check ran on 436 windows. The release run of ``agu_top_eco1``
(``signoff run --release -j 12``) ran in the same build beside the own
checks, and wrote no record of its own. A first release run started with
``-j 3`` was stopped after 25 minutes, because three windows at a time
would not have ended in the session, and started again.

The make recipe itself was stopped during the own checks by a mistaken
``pkill`` whose pattern matched its command line. Every sign-off run had
ended by then. The own checks of release 1.2's top went on in the
surviving sub-make, and those of the ECO's top were run by hand with the
same targets (``make CHECKED_TOP=build/agu_top_eco1 CHECKED_NAME=agu_top_eco1
flat-timing tree-sections targets-top check-top scan-sim xcheck``) in the
same build, one flat session again after a clash of two sessions on one
temporary file. So no single ``make signoff`` exit status covers this
run. Two sub-makes also raced on the layout stages' stamp files
(``mv: cannot stat ... .sig.new``); no stage ran again and every layout
matched its checksum.

Frozen figures
--------------

==========================  ========  =====
figure                      measured  bound
==========================  ========  =====
cells added                 199       245
cells removed               85        85
cells resized               0         0
cells moved                 0         0
nets rerouted               890       941
==========================  ========  =====

The frozen check keeps ports, pins, pin order, outline, placement and
the clock tree, with its ``except`` list of the 83 swept gates, the two
removed flops and the 56 added ones, and the layers M8, V8 and M9. The
199 added cells are 56 flops, 125 copied gates, 14 inverters, three slew
buffers and one hold buffer. ``make check-eco1-tree`` finds the 11 held
nets of the H-tree equal in the DEF, wires and connections.

.. image:: ../doc/images/agu_top_eco1_west.png
   :width: 700
   :alt: the west end of the spine with the 199 added cells marked

The added cells (marked) sit in the router and the register port's core
side, at the west end of the spine between the slices' rows, under the
held root and west nets of the tree (the blue line).

Timing before and after
-----------------------

Sign-off's slack, release 1.2's top (its release run) against the ECO's
(this run), worst endpoint of each mode and corner:

===========================  ===========  ========
sign-off slack (ps)          release 1.2  ECO 1
===========================  ===========  ========
``func`` setup, SS           +34.3        +31.4
``func`` hold, SS            +31.2        +30.6
``func`` setup, TT           +152.2       +153.2
``func`` hold, TT            +17.6        +17.6
``func`` setup, FF           +214.8       +215.5
``func`` hold, FF            +10.3        +10.9
``shift`` setup, SS          +4474.2      +4474.2
``shift`` hold, SS           +31.2        +30.6
``shift`` setup, FF          +4734.8      +4734.7
``shift`` hold, FF           +10.3        +10.9
===========================  ===========  ========

The worst setup is the same port path in both (``u_slice3/rd_ready`` to
``rd3_ready``). It moves by 2.9 ps because the port budgets refer to the
register nearest the mean clock arrival, and the new flops moved the mean
onto another register (top run 29). The ECO's own paths keep more than
100 ps of setup at SS: the worst is ``req_ready_q`` at +111.6 ps, then
stage 2 at +119.3 ps, stage 1 at +135.5 ps and ERROR_INFO at +145.2 ps.
Their hold at FF is at least +12.3 ps (stage 2).

Own checks
----------

On sign-off's SPEF of both levels, for both tops: flat timing passes in
both modes at SS and FF, the cut-tree reading passes, the targets pass,
the floorplan check passes 62 of 62, the scan shift passes through every
chain of both levels, and the four-state check passes. The bad-input
cases of flat timing and the targets script fail as they should. For the
ECO's top at SS in ``func``: setup +45.9 ps, hold +30.6 ps (+10.8 ps at
FF), insertion 554.2 ps, skew 59.1 ps, tap spread 5.4 ps and latest tap
338.1 ps, against 554.1, 58.9, 5.2 and 337.9 ps in release 1.2. Hold cells
are 2.6% of the top's cell area and SLVT cells 0%.

Not checked
-----------

- The taps of top1, slice 1 and slice 6 move 0.3 ps against the plan's
  0.1 ps (``signoff/pending``, top run 29).
- ``make handoff`` was not run on this build: the session ended first.
- One mutant survives in both tops (``agu_level_table.sv:354``, the
  ``state == WALK`` term of ``desc_write``); it is thought redundant with
  ``walk_last`` but was not proved.
- The design-rule check ran on 436 of the die's 2176 windows, as the
  command drew them.
