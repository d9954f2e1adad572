Top run 28: ECO 1, ERROR_INFO on the routed top of release 1.2
===============================================================

Run
---

The start is release 1.2's finished top as make rebuilds it: the build
folder of the release 1.2 ``make signoff`` run (clean checkout of 2224ff8),
with the flow of this commit on top. ``make eco1-start`` compared the DEF
and GDS with release 1.2's hand-off manifest before anything else::

  start of ECO 1 against release 1.2
  4036501a2bd8ed55bc972da0564d63dc6befd4d05fb7c68b36161aabb78656d2  final.def
  0aa51eaf1dc0ea3ff81ee270c5472759c9ebafa4c41c97a46acbc5e73c2e60c3  final.gds
  pass  the start's DEF and GDS are release 1.2's

Sign-off's parasitics of the start came from ``signoff run --only
parasitics`` on that top. They equal the release run's own SPEF but for
the date line. The patched RTL is ``eco/eco1.patch`` on a copy in the build
folder; synthesis with the release's script gave 16,865 cells (8,534
flops) against release 1.2's 16,821 (8,480).

The patch
---------

``scripts/eco_cones.py`` compares the two netlists on 4,096 random
vectors, with registers, ports and the slices' outputs as shared inputs.
Every data pin of a register, clock gate or slice whose function changed
was found, and nothing else: 22 bits of ``core_rdata``, ``request_error_q``,
the router's queue pointers, count and ``req_ready_q``, and the enables of
the five queue entries' clock gates.

The first count copied every changed pin's cone: 160 gates and 14
inverters, 174 cells swept. The copy of ``req_ready_q``'s cone was the
synthesized adder chain, not the start's repaired logic, and read -450 ps
at SS after the edits. The script now looks for a removed register whose
value the patched netlist computes from other registers, and found that
``s2_reject`` is the OR of the five new term registers. That OR (one
inverter on ``s2_reject``'s own output net) keeps 15 of the 37 changed pins
with the start's logic, so only ERROR_INFO's read path is copied:

=========================  =====
figure                     count
=========================  =====
flops added (F)            56
flops removed              2
gates copied               125
inverters added            14
cells copied (G)           139
gates swept (S)            83
pins kept by replacement   15
=========================  =====

The router's paths in the edit stage's own session, on sign-off's
parasitics of the start and placement estimates for the new nets (the
session adds its repair margins, so it reads release 1.2's worst setup at
-3.4 ps where sign-off reads +34.3):

=====================  ===========  ===========
endpoints              before (ps)  after (ps)
=====================  ===========  ===========
stage 1, setup SS      11.5         5.8
stage 1, hold FF       7.7          8.4
stage 2, setup SS      26.3         -7.1
stage 2, hold FF       7.5          7.4
queue count, setup SS  122.5        123.5
req_ready_q, setup SS  2.1          1.7
req_ready_q, hold FF   10.4         9.9
=====================  ===========  ===========

Layout
------

The edit stage placed 56 flops on 19 leaves of the top trees, four on a
leaf at most (core side on leaves 13 to 18 of column 0, router on 13
leaves of column 1), each after a flop of its leaf in that flop's chain.
No leaf buffer was needed. 273 cells went in, 85 start cells went out.

Routing only the changed nets, with everything else held special, first
stopped on DRT-0073: nine pins of new cells had no access point under the
held M1 and M2 wires. ``scripts/eco_blocking.py`` finds the nets whose M1
and M2 wires cross a new cell (422) and the route stage routes them again
too. Keeping their wires for the router to move instead read 30 ps worse
(-79 against -49 ps at the stage's own reading), so they are routed anew.

The first round then routed clean with no antenna violation and read
-94.4 ps at SS in the stage's session (the ECO's nets on the flow's
extraction, the rest on sign-off's). The second round repaired on that
reading: 44 buffers for slew and load, 127 for setup and 2 for hold, and
routed 635 nets again with 463 more over the moved cells. The final stage
reading is -49.2 ps setup and +3.4 ps hold. That reading is pessimistic:
flat timing of the same layout on the flow's extraction reads +43.8 ps.

Cells and nets
--------------

============================  ========  =====  ===========================
figure (sign-off's frozen)    measured  bound  note
============================  ========  =====  ===========================
cells added                   446       245    missed: 171 repair buffers
                                               of the second round
cells removed                 85        85
cells resized                 0         0
cells moved                   0         0
nets rerouted                 see the   941
                              release
                              record
============================  ========  =====  ===========================

The second round's setup repair chased a reading about 50 ps worse than
flat timing's, which is where most of the added cells come from. Its
repair should be judged on the flat reading; this was not tried.

Held tree and taps
------------------

``make check-eco1-tree`` finds the 11 held nets of the tree, and the
nets from the column buffers to the taps, equal in the DEF, wires and
connections (and fails on a copy with one wire of the root's net moved).
The frozen check keeps M8 and M9 with their vias. An earlier frozen check
listed 232 shapes on M6 and 95 on V6 and M7 that went with changed nets
routed again on M2 to M5, so M6 and M7 are not frozen.

On the flow's extraction (flat timing, func), six taps at the west end,
columns 0 and 1, come 0.1 to 0.2 ps earlier than release 1.2's at SS and
FF, and the other six are equal to 0.05 ps. The held nets are equal, so
this is the coupling of the nets routed again beside the column nets.
0.2 ps is over the 0.1 ps that the plan allows.

==========================  ==========  ==========
tap, SS, without derates    1.2 (ps)    ECO (ps)
==========================  ==========  ==========
htree_tap_top0_clock        321.6       321.4
htree_tap_top1_clock        322.9       322.8
htree_tap_u_slice0_clock    323.0       322.8
htree_tap_u_slice1_clock    322.8       322.7
htree_tap_u_slice6_clock    322.9       322.8
htree_tap_u_slice7_clock    321.5       321.3
==========================  ==========  ==========

Flat timing, flow's extraction
------------------------------

=================================  ===========  ========
figure                             release 1.2  ECO 1
=================================  ===========  ========
func SS setup, all paths (ps)      56.2         43.8
func SS hold, all paths (ps)       31.6         30.9
func FF hold, all paths (ps)       10.9         10.9
shift SS setup (ps)                4731.9       4731.7
latest tap SS (ps)                 323.0        322.8
tap spread SS (ps)                 2.6          2.4
insertion SS (ps)                  541.6        541.4
skew SS (ps)                       59.5         59.5
=================================  ===========  ========

Sign-off of agu_top_eco1
------------------------

The whole run of the sign-off command on the routed ECO (``-j 13``, 60
minutes) ends::

  FAIL  goals        5 of 7 items passed, 0 s
          fail cells_added: 446 (at most 245)
          fail nets_rerouted: 1437 (at most 941)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for agu_top_eco1: run once with --record, and commit it
  SIGNOFF FAIL agu_top_eco1 (not signed off): 29 passed; failed: goals, record; not applicable: antenna, rebuilt, faults

Every other check passes, frozen and DRC (436 windows) and LVS among them.
The record row was then written by a run of the slack check alone with
``--record`` on the same layout. Sign-off's slack, release 1.2's top
against ECO 1's:

=====================  ===========  ========
sign-off slack (ps)    release 1.2  ECO 1
=====================  ===========  ========
func setup SS          34.3         32.8
func hold SS           31.2         30.5
func hold FF           10.3         10.9
shift setup SS         4474.2       4473.8
shift hold FF          10.3         10.9
=====================  ===========  ========

Flat timing on sign-off's SPEF of each top's whole run (release 1.2's
from its release run, judged with the taps on the tree's own delays):

=================================  ===========  ========
figure                             release 1.2  ECO 1
=================================  ===========  ========
func SS setup, all paths (ps)      56.7         45.9
func SS hold, all paths (ps)       31.2         30.5
func FF hold, all paths (ps)       10.8         10.8
shift SS setup / hold (ps)         4474.4/31.2  4474.0/30.5
shift FF setup / hold (ps)         4735.2/10.8  4735.0/10.8
latest tap SS (ps)                 337.9        338.1
tap spread SS (ps)                 5.2          5.4
insertion SS (ps)                  554.1        554.3
skew SS (ps)                       58.9         59.1
=================================  ===========  ========

On this reading the taps of columns 0 and 1 come up to 0.3 ps later at
SS (top1, slice 1 and slice 6) and 0.1 ps at FF; the taps of columns 2 and
3 are equal. Every flat session passes in both modes at SS and FF.

Checks that did not pass
------------------------

- The edited netlist against the patched RTL in the equivalence tool
  ended INCONCLUSIVE: no relation between the registers was found. The
  routing stage no longer waits for it. Sign-off's equivalence of the
  routed ECO against the patched RTL passes.
- A first sign-off run failed parasitics (169 nets with partial
  parasitics) and could not run power and drop: the new flops were named
  without the netlist's escaped brackets, so the DEF wrote their brackets
  as bus bits. The edit stage now escapes them, and that run was stopped.
- Cells added 446 against 245 and nets rerouted 1,437 against 941, and
  the taps at the west end 0.2 ps (flow) and 0.3 ps (sign-off's SPEF)
  against 0.1 ps, as above.
- Not run: ``make signoff`` from a clean checkout through the ECO, and
  the release run of ``agu_top_eco1``.
