Top run 24: the clock and flat timing on both extractions
=========================================================

Run
---

No layout was built. The release 1.1 layouts (slice run 20, top run 21)
were rebuilt in an empty build folder and came out as before: the top's
tap report read the twelve taps 1.5 ps apart at SS and 7.4 ps at FF, the
latest 377.2 ps from the pin. Sign-off's timing check alone ran on each
level (``signoff run signoff/agu_slice.toml --only slack -j 4`` and the
same for ``agu_top``, each with its own ``--out``) and read the release's
slack again: +28.3 / +11.4 ps for the slice and +22.0 / +6.0 ps for the
top. That partial run also writes ``parasitics/SS.spef``, ``FF.spef`` and
``TT.spef``. They are the same file, since ASAP7 has one set of extraction
rules, and sign-off gives the cuts the kit's resistances (17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) before it extracts.

Flat timing then ran with the script of commit f3bf75c in both modes at SS
and FF, once on the flow's extraction (``make flat-timing-flow``) and once
on sign-off's SPEF of each level (``make flat-timing`` with
``SIGNOFF_SLICE_PARASITICS`` and ``SIGNOFF_TOP_PARASITICS`` pointed at the
two partial runs), four sessions at a time. The flow's reading repeats
release 1.1's figures to the digit.

Taps
----

Flat timing now reads the taps too, at the first cell behind each tap net
(a slice's root clock buffer, a few microns inside its pin, or a top
tree's first buffer). The layout stages' tap report reads them with the
OCV derates on, and its 377.2 ps is flat's 377.3 ps derated, so the tap
limits are judged on the derated figures. Arrivals in ps, without derates
and derated, in mode ``func`` (``func_<corner>.txt``):

==========  =========  =========  ======  =========  =========  ======
tap         SS flow    SS sign-   change  FF flow    FF sign-   change
                       off                           off
==========  =========  =========  ======  =========  =========  ======
u_slice0    359.3      382.4      +23.1   246.0      267.8      +21.8
            (377.3)    (401.6)            (258.3)    (281.2)
u_slice1    358.2      381.7      +23.5   245.3      267.5      +22.2
            (376.1)    (400.8)            (257.6)    (280.9)
u_slice6    358.4      381.8      +23.4   245.4      267.6      +22.2
            (376.3)    (400.9)            (257.7)    (280.9)
u_slice7    359.4      382.5      +23.1   246.0      267.8      +21.8
            (377.3)    (401.6)            (258.3)    (281.2)
top0        357.9      381.0      +23.1   244.7      266.6      +21.9
            (375.8)    (400.0)            (256.9)    (279.9)
top1        358.3      381.8      +23.5   245.1      267.3      +22.2
            (376.2)    (400.8)            (257.3)    (280.6)
u_slice2    358.1      362.6      +4.5    239.7      245.7      +6.0
            (376.0)    (380.7)            (251.7)    (258.0)
u_slice3    358.1      362.2      +4.1    239.6      245.4      +5.8
            (376.0)    (380.3)            (251.6)    (257.6)
u_slice4    358.0      362.1      +4.1    239.5      245.2      +5.7
            (375.9)    (380.2)            (251.5)    (257.5)
u_slice5    358.1      362.5      +4.4    239.7      245.6      +5.9
            (376.0)    (380.7)            (251.6)    (257.9)
top2        357.9      362.4      +4.5    239.2      245.2      +6.0
            (375.8)    (380.5)            (251.1)    (257.4)
top3        358.3      362.3      +4.0    238.7      244.3      +5.6
            (376.2)    (380.4)            (250.6)    (256.5)
spread      1.5        20.4               7.3        23.5
            (1.6)      (21.4)             (7.7)      (24.7)
latest      359.4      382.5              246.0      267.8
            (377.3)    (401.6)            (258.3)    (281.2)
==========  =========  =========  ======  =========  =========  ======

The six taps of the west half (columns 0 and 1) come 22 to 24 ps later on
sign-off's extraction, and the six of the east half 4 to 6 ps later. On
sign-off's reading the west taps therefore trail the east ones by about
19 ps at SS and 22 ps at FF, against about 0 and 6 ps on the flow's, as
top run 20 foresaw. On sign-off's reading the spread fails its 20 ps at
both corners and the latest tap fails its 380 ps at SS, even without the
derates::

  FAIL tap spread         21.4 ps derated against 20 (   20.4 ps without), 12 taps of the H-tree  [flow 1.6, 1.5]
  FAIL latest tap        401.6 ps derated against 380 (  382.5 ps without), 12 taps of the H-tree  [flow 377.3, 359.4]

Insertion, skew and flat timing
-------------------------------

Over the 66,217 clock pins of both levels, and flat timing's worst paths,
in ps (derated figures in brackets):

===============================  ==============  ==============
figure                           flow            sign-off
===============================  ==============  ==============
insertion at SS (limit 600)      576.9 (605.7)   597.7 (627.6)
skew at SS (limit 100)           58.6 (113.4)    76.6 (132.5)
insertion at FF                  381.6 (400.6)   402.7 (422.9)
skew at FF                       43.2 (79.2)     59.2 (96.5)
setup at SS, ``func``            +56.7           +40.5
hold at SS, ``func``             +32.8           +32.6
setup at FF, ``func``            +235.3          +234.9
hold at FF, ``func``             +11.4           +4.1
setup at SS, ``shift``           +4447.1         +4454.4
hold at SS, ``shift``            +32.8           +32.6
setup at FF, ``shift``           +4722.4         +4725.4
hold at FF, ``shift``            +11.4           +9.6
ring links, setup at SS          +301.0          +292.1
ring links, hold at FF           +100.5          +81.7
===============================  ==============  ==============

Setup and hold still pass on sign-off's reading, and insertion passes by
2.3 ps. The later west half also moves the mean arrival that the port
delays count from, which we take to be why the worst setup path is now a
return into an east slice, ``ret4_data[128]`` to
``u_slice4/u_return_path.held[128]`` (+40.5 ps), and the worst hold path
a return into a west one, ``ret7_data[238]`` to
``u_slice7/u_return_path.held[238]`` (+4.1 ps at FF). The hold margin of
that port shrinks from 21.7 to 4.1 ps.

Cause
-----

Of the top's 23 tree nets, one differs by more than 2 ps between the two
extractions: ``htree_root_clock``, from ``htree_root`` (BUFx24) to
``htree_west_0`` (BUFx12f) and ``htree_east_0`` (BUFx8). The next largest,
``htree_east_0_clock``, differs by 1.9 ps, and no clock net of the slice
by more than 1.3 ps. Elmore delays from the driver pin, with coupling
counted to ground as the timer counts it:

========================  ======  ==========  ======  ======  =========
extraction                R       C (fF),     west    east    resistors
                          (ohm)   coupling    (ps)    (ps)
========================  ======  ==========  ======  ======  =========
flow, ``agu_top.spef``    4005    60.7, 32.9  36.7    25.4    86
sign-off, ``SS.spef``     4016    59.5, 36.5  62.5    30.1    15
========================  ======  ==========  ======  ======  =========

The routed net in ``final.def`` is a straight run on M6 at y = 169.616 um.
The driver's pin rises through V1 to V5 at x = 315.42 um. The west branch
is one M6 shape of 157.344 um down to a V5-to-V1 stack at x = 158.08 um.
The east branch runs 76.404 um of M6, three M7 jogs of 0.384, 0.128 and
0.384 um with six V6 cuts, then 5.568, 37.504 and 35.708 um of M6, and
drops at x = 470.60 um. That is 312.5 um of M6 at the default 32 nm width
(the segments are tapered), 0.9 um of M7 and 21 cuts. With 11.88 ohm/um on
M6 and 12.51 ohm/um on M7 (the extraction rules' RESOVER tables, within
0.2% of the platform's ``setRC.tcl``), and the kit's cut resistances, the driver
sees 2025.4 ohm to the west load and 2058.2 ohm to the east one, against
2024.1 and 2056.3 in the flow's SPEF and 2029.2 and 2064.4 in sign-off's.
Both extractions attach the driver and the loads at the same points, keep
the segments in the same order and have the same vias.

They differ in how they cut the wire. The flow's extraction splits every
wire into pieces of at most 50 ohm (about 4.1 um of M6), and no resistor
in its SPEF of the top exceeds 50.0 ohm. Sign-off's keeps one resistor for
each routed shape, however long, with the shape's capacitance at its far
node. Its largest resistor on the top is 2406 ohm, and 2,934 exceed
200 ohm. The whole west branch is one resistor::

  3 *23250:21 *23250:25 1869.55
  14 *23250:25 0.0052483          (and 25.6 fF of coupling at the same node)

The Elmore delay of such a section is R C, against R C / 2 for the
distributed wire. We computed the branches by hand from the DEF's segments
(a script outside the project, with each extraction's capacitance of each
branch spread evenly along its wires):

==========================================  ======  ======
model of the routed net                     west    east
==========================================  ======  ======
0.1 um pieces, flow's capacitance           39.0    26.5
0.1 um pieces, sign-off's capacitance       33.5    24.0
4.1 um pieces, flow's capacitance           39.9    27.0
one piece a shape, far end, sign-off's      62.3    30.6
==========================================  ======  ======

The distributed wire reads 33.5 to 39.0 ps to the west load, whichever
extraction's capacitance it carries. The flow's 36.7 ps lies inside that
range, and its even spread of the west branch's capacitance, which is
higher near the root, makes up the rest. Sign-off's 62.5 ps is what one
lumped section a shape gives (62.3 ps). The east branch is broken into four
shapes by its M7 jogs, so the same lumping costs it only 4.7 ps. The
flow's reading matches the routed wire, and sign-off's extraction
overstates the west half by about 26 ps of wire delay, which reaches the
west taps as 23 ps. Top run 20's 55.9 ps for sign-off's reading of this
net is not reproduced here; on this run's SPEF the same calculation gives
62.5 ps, and on the flow's it gives top run 20's 36.7 ps.

Sign-off's reading errs late on long straight runs, so it is pessimistic
for the tap spread and for setup into the later half, and optimistic for
hold there and for setup from it. The west branch is 157 um of M6 without
a break, and any tree with long unbroken runs reads late in sign-off in the
same way. Runs broken every few tens of microns, by a buffer or a jog,
should bring sign-off's figure near the wire's, since the error of each
lumped section grows with the square of its length; that was not tried.

Most of the far node's capacitance is coupling. Of the west branch's
capacitance in sign-off's SPEF, 8.1 fF of ground sits at its near node
and 5.2 fF at its far node, with the whole 22.3 fF of coupling to the
signal wires beside it at the far node as well, so the lumping costs most
where a long run has neighbours. The held tree of top run 25 has two
tracks kept free on each side, about 4 fF of coupling on that branch, and
a scratch extraction of top run 26's DEF the same way (OpenROAD's
extraction with the kit's cut resistances) reads that branch 4.1 ps
slower than the flow's extraction does, against 25.8 ps here.

No pending row
--------------

Sign-off's own checks pass on its reading, slack included, and none of
them judges the taps. A pending row must have a failing item beneath it,
and sign-off fails a row under which nothing fails (top run 19 met
"nothing fails under the pending row ... remove the row"). So no
``tool:`` row was written. The release's clock and flat figures are judged
on the worse reading, sign-off's, from now on. If one of sign-off's items
comes to fail on this extraction, its row can say: "tool: the extraction
keeps each routed shape as one resistor with its capacitance at the far
end, however long; htree_root_clock's 157 um west run reads 62.5 ps to
htree_west_0/A against 33.5 to 39.0 ps for the distributed wire (top run
24)".

The release's reading
---------------------

``make flat-timing`` now judges sign-off's SPEF of each level, taken from
``build/signoff/agu_slice/parasitics`` and
``build/signoff/agu_top/parasitics`` (the whole runs that ``make signoff``
makes), and prints the flow's figures beside in brackets. The flow's
reading stays as ``make flat-timing-flow`` for the layout stages, in
``flat/flow``, and fails on its own verdicts. Before it times anything, a
session checks that each SPEF exists and is not empty, that the run's
``report.json`` names the level's current ``final.def`` by its hash, that
the timer reads each SPEF without a warning, and that every driver with a
load has parasitics. ``make signoff`` now starts the project's checks once
both whole runs have ended, and runs ``flat-timing-bad`` among them.

On the release 1.1 layouts, ``make flat-timing`` fails in ``func`` at SS
(tap spread and latest tap) and at FF (tap spread), and passes in
``shift``. ``make flat-timing-bad``, pointed at the same two partial runs,
gave::

  cut: exit 1, flat timing: 14141 loaded nets without parasitics
    (_17686_/Y, _17687_/Y, _17688_/Y, _17689_/Y, _17690_/Y) and 4688 nets with loads left out of their parasitics
  empty: exit 1, flat timing: empty parasitics at build/flat_bad/agu_slice_empty.spef
  missing: exit 1, flat timing: no parasitics at build/flat_bad/agu_slice_none.spef
  stale: exit 1, flat timing: build/slack/agu_slice/parasitics/SS.spef was extracted from another layout than build/agu_slice/final.def
  flat timing failed on the cut, empty, missing and stale SPEFs

Not checked
-----------

- No whole sign-off run was made. The SPEFs came from the ``--only slack``
  runs, and the release's reading will come from the whole runs of ``make
  signoff``, whose SPEFs were not read here.
- Whether sign-off's lumping costs the slice: its clock nets move by at
  most 1.3 ps of Elmore delay, and the slice's data nets were not
  compared.
- The tap report of the layout stages still reads the flow's extraction,
  since the stages can read only what they extract.
- The hand calculation spreads each branch's capacitance evenly, so it
  brackets the flow's figure rather than repeating it.
