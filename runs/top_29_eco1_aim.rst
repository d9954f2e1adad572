Top run 29: ECO 1 repaired on sign-off's reading
================================================

Cause
-----

Top run 28 added 446 cells against the bound of 245 and routed 1,437 nets
again against 941. Its repairs chased the layout stages' own reading of
timing, which we had taken for sign-off's. The stages source the layout
tool's aim at sign-off (``tools/laypnr_aim.tcl``), and that aim adds a
share over the tables on late data (15% by the tool's help, where a
design has clock gates) and an allowance for crosstalk. The sign-off command's slack check times
by the tables alone on its own SPEF. On release 1.2's top, with sign-off's
parasitics read into the stage's session, the two readings compare as
follows:

=======================================  ============  ===========  ========
endpoint (setup at SS, hold at FF)       flow's aim    tables only  sign-off
=======================================  ============  ===========  ========
worst setup (``rd3_ready``)              -3.4 ps       +33.5 ps     +34.3 ps
``u_router.s1_gob_width[12]``            +11.5 ps      +218.5 ps    +218.5 ps
``u_router.s1_gob_width[0]``             +12.6 ps      +226.5 ps    +226.5 ps
``u_router.s2_last_column[4]``           +26.3 ps      +183.4 ps    +191.4 ps
worst hold at FF                         +1.5 ps       +8.3 ps      +10.3 ps
=======================================  ============  ===========  ========

The edit stage of top run 28 added 35 setup and 40 hold buffers for
endpoints that sign-off reads 150 to 200 ps inside their limits, and its
second round added 173 more on the routed ECO, where the stage read a
level-table path at -49.2 ps that sign-off read at +295.9 ps.

Fix
---

The ECO's two stages now source ``tools/laypnr_aim_eco.tcl``, which sets
the tables-only aim (``-placed``: no share, no crosstalk, no stack
allowance). The rest of the release's flow keeps its own aim. The second
round now runs only when the first routed round shows a setup or hold
miss on that reading, as the plan's round says, and the slew and load
limits are left to sign-off's electrical check.

Results
-------

The edit stage reads the start at +33.5 ps setup and +8.3 ps hold, the
copied cones at -149.5 ps before repair, and nothing below the start's
own worst after it::

  eco1: before repair, setup -149.45449829101562 ps, hold 8.2557373046875 ps
  eco1: 199 cells added, 85 start cells removed, 462 nets to route
  eco1: after the edits on sign-off's parasitics and placement estimates, setup 33.5062255859375 ps, hold 8.2557373046875 ps
  eco1: 826 nets to route, 364 of them only for access, M2 to M5
  eco1: round 1 routed, setup 33.5062255859375 ps at SS, hold 8.2557373046875 ps at FF
  eco1: no setup or hold miss after round 1, no second round

Repair added three buffers for slew and one hold buffer, and sized two of
its own cells. The edit stage took 21 s and the route stage 157 s.

===========================  ==========  ==========  =====
figure (sign-off's frozen)   top run 28  top run 29  bound
===========================  ==========  ==========  =====
cells added                  446         199         245
cells removed                85          85          85
cells resized                0           0           0
cells moved                  0           0           0
nets rerouted                1,437       890         941
===========================  ==========  ==========  =====

The route stage routed 826 nets; sign-off counts 890. The difference was
not broken down. A run of the sign-off command with ``--only
parasitics,frozen,goals,slack,electrical`` on this layout passed frozen,
parasitics, electrical and slack, and passed both bounds; goals reported
an error only because the bench figures were not measured in that run.

Sign-off's slack of the router's registers, worst endpoint of each group,
release 1.2 against this layout (func mode; the whole sign-off of the
layout is in the release 1.3 record):

=====================  ==========  ===========  =======
endpoints              check       release 1.2  ECO 1
=====================  ==========  ===========  =======
stage 1                setup, SS   191.5 ps     135.5 ps
stage 2                setup, SS   185.4 ps     119.3 ps
queue count            setup, SS   306.2 ps     241.8 ps
``req_ready_q``        setup, SS   113.9 ps     111.6 ps
ERROR_INFO             setup, SS   (new)        145.2 ps
``core_rdata``         setup, SS   332.7 ps     259.1 ps
stage 1                hold, FF    13.1 ps      15.1 ps
stage 2                hold, FF    12.5 ps      12.3 ps
ERROR_INFO             hold, FF    (new)        23.3 ps
``core_rdata``         hold, FF    19.4 ps      19.7 ps
=====================  ==========  ===========  =======

The worst setup of the whole top moves from +34.3 to +31.4 ps, on the same
port path (``u_slice3/rd_ready`` to ``rd3_ready``). The port budgets are
taken against the register whose clock arrival lies nearest the mean
(the sign-off command's SDC helper), and the 56 new flops move the mean,
so the budgets now refer to ``u_level_table.b_gob_width[3]`` where
release 1.2's referred to ``u_level_table.d_product_middle[3]``. The
two differ in late latency, which moves every port path. Flat timing
reads the same shift, 10.8 ps on ``ret3_data[90]`` (+56.7 to +45.9 ps,
from a launch latency of 564.0 to 574.9 ps).

Taps: third attempt
-------------------

On sign-off's SPEF the taps of top1, slice 1 and slice 6 come 0.3 ps
later than release 1.2's, as in top run 28, and the rest within 0.2 ps.
The flow's extraction reads top0 0.2 ps earlier and the rest within
0.1 ps. Only one held net changes its load: ``htree_west_0_clock``, the
M6 run over the west end of the spine. In sign-off's SPEF it goes from
23.41 to 23.77 fF, and in the flow's from 22.8 to 22.6 fF. 103 nets that
lay within 0.3 um of a held tree wire, on its layer or the next, were
routed again, most of them changed nets with M5 wires under that M6 run.

As a third try, a scratch copy of the route stage blocked M5 under every
held M6 run longer than 2 um while the changed nets were routed (ten
keep-outs). The taps then came 0.6 ps earlier than release 1.2's on the
flow's extraction (top0, slice 0 and slice 7), and the router left
violations where the keep-outs met M5 wires of held nets. Keeping the new
wires away takes coupling off the tree that release 1.2 had, so it moves
the taps further. That try was not kept. The tap row stays open with top
run 29's figures.

Checks not run here
-------------------

The whole sign-off and the project's own checks on this layout are in the
release 1.3 record.
