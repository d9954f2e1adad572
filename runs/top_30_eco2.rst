Top run 30: ECO 2, the register port after a core reset
========================================================

ECO 2 mends two faults of the register port's crossing when ``rst_n``
comes alone during an access (design plan, ECO 2). It is laid out by
``flow/eco2.mk`` on release 1.3's finished top, which the build makes
byte for byte (the start check against ``eco/release_1_3.sha256``
passed every time). Five layouts were made in one build folder on the way;
each was judged by ``signoff run ... --only`` on frozen, goals, slack and
the electrical check, and the later ones on equivalence and crossings as
well.

The five layouts
----------------

===  ======================================  =====  =======  ==========  ========  ========  ========
try  what changed                            added  removed  nets again  setup SS  hold FF   verdict
===  ======================================  =====  =======  ==========  ========  ========  ========
a    armed level only, cones rewired         36     24       220         +33.2 ps  +10.9 ps  passes
b    pending level added after the review    46     27       272         +30.7 ps  +5.3 ps   nets over
c    keep-outs over clock nets' M1 and M2    46     27       260         +31.8 ps  +10.9 ps  nets over
d    keep-outs over every net's M1 and M2    47     27       125         +30.8 ps  +10.2 ps  passes
e    scan inputs left out of the rewiring    47     27       125         +30.6 ps  +10.3 ps  passes
===  ======================================  =====  =======  ==========  ========  ========  ========

The bounds were set from each patch by ECO 1's rules (design plan, ECO 2,
Targets of the ECO): 45, 24 and 223 for try a, and 58, 27 and 258 from try b
on. "nets again" is the frozen check's count of nets rerouted.

Cones rewired
-------------

The first patch of the armed-only RTL copied the fan-in cones of 110
changed register pins: 136 gates copied, 210 swept, 147 cells added and 364
nets to route before access nets. Almost all of those pins are the enables
of the 74 access registers on both sides, which change only because
``take`` changes. ``scripts/eco_cones.py --rewire`` gives the start's
``take`` nets and three others the new logic instead (27 gates copied, 19
swept). With the pending level, the same step first failed its own check
(69 register pins would have changed function, the level table's state
among them), because one rewired net also fed logic that keeps its
function. The step now drops such nets and the pins that need them, and
checks again: 109 of 112 pins are kept by five nets, 35 gates copied, 22
swept::

  eco_cones: 109 of the changed pins kept by rewiring 5 start nets
  flops_added 9
  flops_removed 5
  gates_copied 35
  gates_swept 22

Access nets and the clock
-------------------------

Try b routed 254 nets, 157 of them only because their M1 or M2 wires
crossed a new cell. One was ``clknet_0__09098_``, a gated clock net of the
level table's descriptor 1, and its new route moved the arrival of its
leaves: sign-off's hold at FF fell from +10.9 to +5.3 ps on a scan hop
into ``u_level_table.g_desc[1].stride_q[14]``, whose capture clock passed
``clkbuf_leaf_11__09098_`` at 50.8 ps. Keep-outs over the clock nets' low
wires (try c) kept every clock net out of the access list and hold back at
+10.9 ps, but 148 access nets remained and the frozen count, 260, was over
its bound of 258. Keep-outs over every net's M1 and M2 wires within 20 um
of the new cells (try d) left no access net at all, and 98 nets to route::

  eco2: 123979 keep-outs over low-layer wires near the new cells
  eco2: 47 cells added, 27 start cells removed, 98 nets to route
  eco2: 98 nets to route, 0 of them only for access, M2 to M5
  eco2: round 1 routed, setup 27.267852783203125 ps at SS, hold 8.239990234375 ps at FF
  eco2: no setup or hold miss after round 1, no second round

Some new cells then sit in the free rows west of the spine's logic, up to
about 40 um from their neighbours. The register port's own paths keep more
than 540 ps of setup at SS on the stage's reading.

.. image:: ../doc/images/agu_top_eco2_west.png
   :width: 700
   :alt: the west end of the spine with ECO 2's 47 added cells marked

The scan chain
--------------

The project's scan shift simulation failed on try d: ``the chain of
scan_out[9] does not end``. The rewiring had moved every load of the old
request register's output net, the next flop's scan input among them, to
the new pending register, which the edit stage then stitched elsewhere as
well, so the ``cfg_clk`` chain closed on itself. Frozen, equivalence and the
electrical check had passed, since none of them follows a chain. Scan
inputs and enables now stay on their nets (try e), and the shift passes
through every chain, ``cfg_clk`` chain 9 with 80 flops and no wrong bit.

Figures of try e
----------------

============================  ========  =====
figure (sign-off's frozen)    measured  bound
============================  ========  =====
cells added                   47        58
cells removed                 27        27
cells resized                 0         0
cells moved                   0         0
nets rerouted                 125       258
============================  ========  =====

The 47 added cells are the nine flops, 35 copied gates, one inverter and
two repair buffers; the 27 removed are the five old registers and the 22
swept gates. Sign-off's slack (``--only`` run) is +30.6 ps setup at SS on
``rd3_ready``, as in release 1.3 (+31.4 ps), and +10.3 ps hold at FF
(+10.9 ps). The tap report on the flow's extraction is equal to release
1.3's to the 0.1 ps it prints, and ``make check-eco2-tree`` finds the 11
held tree nets equal in the DEF. Equivalence with the twice-patched RTL
and the crossings check pass.

Not checked here
----------------

The whole sign-off run and the own checks on sign-off's SPEF are in the
release 1.4 record.
