Release 1.2 runs: make signoff from a clean checkout
====================================================

Each run cloned the commit afresh into a folder whose parent also held the
locked limits as ``shared/lock``, linked its build folder to an empty
folder, and ran ``make signoff SIGNOFF_FLAGS=--record``: both levels from
synthesis to GDS, the sign-off command's whole run on each, then the
project's own checks, which now read sign-off's own parasitics of both
levels. The lock check compared the project's limits with the locked ones.

First run, commit 0b353f6
-------------------------

The flow of top run 26. The slice gave SIGNOFF PASS with 28 checks, and
its release run (``signoff run --release``) SIGNOFF PASS with 30, its
three planted faults failing as they should. The top's whole run failed
one check::

  FAIL  electrical   12 of 13 items passed, 1097 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[8]

The clock-tree stage restitches the top's chains 8 and 9 by clock leaf and
ties each ``scan_out`` port to its chain's last flop's own net, so the
port's buffer from placement goes with the old net. In this layout chain 8
ended on ``u_spine0.word_q[67]``, whose output also feeds an inverter. In
release 1.1 a repair buffer happened to stand on that net. The ECO stage
now gives both ports a buffer of their own after its repairs, so that the
repairs see the same design (commit e4cf171). On that layout the
electrical check alone passed (13 of 13), and the flow read setup +1.0 ps,
hold +3.3 ps, taps 2.5 and 2.3 ps apart and 339.1 ps from the pin. The
first run was stopped before its design-rule check.

Second run, commit e4cf171
--------------------------

Run with ``make -j 2``, so that the two levels' whole runs went side by
side, and with the top's release run alongside from its 20th minute. The
slice's layout is byte for byte that of the first run (and of release
1.1), and its whole run gave SIGNOFF PASS with 28 checks again.

The top's whole run had passed every check that had ended when the session
had to stop, slack, electrical, power, drop, LVS, routing, grid, bench,
equivalence and mutants among them. Sign-off's timing files read setup
+34.3 ps at SS (``rd3_ready`` into ``u_slice3``) and hold +10.3 ps at FF
(``ret6_data`` into ``u_slice6``), against +22.0 and +6.0 ps in release 1.1.
Its design-rule check was not finished: 291 of its 436 windows were done
after 137 minutes, with the release run's own check at 281, so both would
have ended about an hour later. Neither run gave a verdict, the own checks
on sign-off's parasitics did not run, and release 1.2 was not tagged.

The flow's reading of flat timing on this layout (``make flat-timing-flow``
in the same build) passed in both modes at both corners. At SS in
``func``:

==========================  ===========  ==========================
figure                      release 1.1  this layout
==========================  ===========  ==========================
setup, all paths            +56.7 ps     +56.2 ps
insertion, pin to sink      576.9 ps     541.6 ps (568.7 derated)
skew over all sinks         58.6 ps      59.5 ps (110.6 derated)
tap spread, derated         1.6 ps       2.7 ps
latest tap, derated         377.3 ps     339.2 ps (limit 350)
==========================  ===========  ==========================

Third run, commit 2224ff8
-------------------------

This commit changes only how ``make signoff`` orders the runs: the slice's
whole run now ends before the top's starts, since the top's levels check
reads it, the top's layout is built meanwhile, and each level's cores are
set apart (6 for the slice, 11 for the top; the top's design-rule check
takes one core a window). Both layouts came out byte for byte those of the
second run, DEF and GDS. The whole run took 2 hours 43 minutes, the top's
own 82 minutes of it::

  SIGNOFF PASS agu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed, 442 s
  PASS  ir           2 of 2 items passed, 1361 s
  PASS  drc          3 of 3 items passed, 4902 s
          note: the deck ran on 436 of the die's 2176 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS agu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs (``signoff run --release``) ran in the same build, the
slice's beside the top's whole run and the top's after it, with 11 cores::

  SIGNOFF PASS agu_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  faults       3 of 3 items passed, 21 s
  SIGNOFF PASS agu_top: 31 passed; not applicable: frozen, antenna, rebuilt

=================================  ==============  ==============
figure (sign-off)                  release 1.1     release 1.2
=================================  ==============  ==============
top setup at SS                    +22.0 ps        +34.3 ps
top hold at FF                     +6.0 ps         +10.3 ps
top cell area, hold cells          5730 um2, 8.5%  5186 um2, 2.6%
block power at SS                  321.1 mW        320.7 mW
top drop at SS, VDD / VSS          1.78 / 1.91%    1.78 / 1.91%
slice                              unchanged       unchanged
=================================  ==============  ==============

The project's own checks then ran. The scan shift through every chain,
the four-state check, the targets of both levels, the floorplan check and
the bad-input cases of flat timing and the targets script all passed.
Flat timing on sign-off's SPEF of both levels passed in ``shift`` at SS
and FF and in ``func`` at FF, and failed in ``func`` at SS on one line,
which failed ``make signoff``::

  pass clock insertion   554.1 ps against 600 (  581.8 ps derated), 66217 clock pins of both levels  [flow 541.6, 568.7]
  pass clock skew         58.9 ps against 100 (  111.4 ps derated), 66217 clock pins of both levels  [flow 59.5, 110.6]
  pass tap spread          5.5 ps derated against 20 (    5.2 ps without), 12 taps of the H-tree  [flow 2.7, 2.6]
  FAIL latest tap        354.8 ps derated against 350 (  337.9 ps without), 12 taps of the H-tree  [flow 339.2, 323.0]

In ps, sign-off's reading with the flow's in brackets:

=============================  ==================  ==================
figure                         SS                  FF
=============================  ==================  ==================
setup, ``func``                +56.7 (+56.2)       +232.5 (+234.6)
hold, ``func``                 +31.2 (+31.6)       +10.8 (+10.9)
setup, ``shift``               +4474.4 (+4466.3)   +4735.2 (+4731.9)
hold, ``shift``                +31.2 (+31.6)       +10.8 (+10.9)
ring links, least setup        +301.1 (+297.5)
ring links, least hold                             +103.0 (+106.2)
insertion                      554.1 (541.6)       370.6 (358.4)
skew                           58.9 (59.5)         39.0 (38.5)
tap spread, derated            5.5 (2.7)           4.8 (2.6)
latest tap, derated            354.8 (339.2)       247.5 (233.9)
=============================  ==================  ==================

Top run 27 traces the 15 ps between the two readings of the taps to
sign-off's extraction, which gives each routed shape one section, while
each held run of the tree is one shape of up to 160 um. The same
extraction of the same metal in 4 um pieces reads the latest tap at
324.7 ps. The line is open in ``signoff/pending`` with a 'tool:' reason,
and ``make tree-sections`` stands in for it.

``make handoff`` stopped on that failed session, since it takes the flat
timing reports. Commit 4b16947 therefore lets each session write its
report whatever the verdict, with make reading the verdict from it, and
adds ``make tree-sections``. Run again in the same build with those
scripts, the eight flat timing sessions wrote the same reports, byte for
byte, ``func_slow.txt`` now kept with its FAIL line, ``make flat-timing``
failed on it, the four bad inputs failed as before, and
``make tree-sections`` passed::

  pass tap spread          2.8 ps derated against 20 (    2.7 ps without), 12 taps of the H-tree  [flow 2.7, 2.6]
  pass latest tap        341.0 ps derated against 350 (  324.7 ps without), 12 taps of the H-tree  [flow 339.2, 323.0]
  PASS  flat func slow on the cut-tree parasitics

``make handoff`` then built the hand-off folder from this build (43 files
and the manifest, 770 MB, the tree-sections report among them), and
``make picture-top`` the README's picture.

Not checked
-----------

The first two runs gave no verdict at the top. In the third, the faults
of the sign-off command are planted only in the release runs, and the
design-rule check of the top ran on 436 of its 2176 windows, as the
command chose them.
