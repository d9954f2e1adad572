Release 1.2 runs: make signoff from a clean checkout, not finished
=================================================================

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

Not checked
-----------

The top's design-rule check and the verdicts of both top runs, the
project's own checks on sign-off's parasitics of this layout (so the taps,
insertion and skew in sign-off's reading), and the flat timing at FF in
sign-off's reading. The next step is to run ``make signoff`` on commit
e4cf171 or later to its end, and then ``signoff run --release`` at the top.
