Top run 27: the held tree on both extractions, and the cause of the gap
=======================================================================

Run
---

No layout was built. The layouts are those of release 1.2 (slice run 20,
top run 26 with the ECO's port buffers), from the ``make signoff`` run of
commit 2224ff8 (``runs/release_1_2.rst``, third run). That run's flat
timing read sign-off's own SPEF of each level, with the flow's reading
beside it, and failed on one line at SS::

  pass tap spread          5.5 ps derated against 20 (    5.2 ps without), 12 taps of the H-tree  [flow 2.7, 2.6]
  FAIL latest tap        354.8 ps derated against 350 (  337.9 ps without), 12 taps of the H-tree  [flow 339.2, 323.0]

Everything else passed in both readings: the specification's spread,
insertion and skew, setup and hold in both modes at SS and FF, and every
ring link.

Taps
----

Arrivals at the first cell behind each tap net, in ps, without derates
and derated (in brackets), mode ``func``:

==========  =========  =========  ======  =========  =========  ======
tap         SS flow    SS sign-   change  FF flow    FF sign-   change
                       off                           off
==========  =========  =========  ======  =========  =========  ======
u_slice0    323.0      337.9      +14.9   222.3      235.4      +13.1
            (339.2)    (354.8)            (233.4)    (247.2)
u_slice1    322.8      337.6      +14.8   222.7      235.6      +12.9
            (339.0)    (354.5)            (233.8)    (247.4)
u_slice6    322.9      337.7      +14.8   222.7      235.7      +13.0
            (339.1)    (354.6)            (233.9)    (247.5)
u_slice7    321.5      336.5      +15.0   222.0      235.1      +13.1
            (337.6)    (353.3)            (233.1)    (246.9)
top0        321.6      336.6      +15.0   221.7      234.9      +13.2
            (337.6)    (353.4)            (232.8)    (246.6)
top1        322.9      337.6      +14.7   222.5      235.4      +12.9
            (339.1)    (354.5)            (233.6)    (247.1)
u_slice2    321.9      334.9      +13.0   221.4      233.0      +11.6
            (338.0)    (351.6)            (232.5)    (244.7)
u_slice3    322.8      335.0      +12.2   222.0      232.9      +10.9
            (338.9)    (351.7)            (233.1)    (244.5)
u_slice4    322.6      334.8      +12.2   221.8      232.7      +10.9
            (338.7)    (351.5)            (232.9)    (244.3)
u_slice5    322.0      334.9      +12.9   221.4      233.0      +11.6
            (338.1)    (351.6)            (232.5)    (244.7)
top2        321.6      334.5      +12.9   221.2      232.8      +11.6
            (337.6)    (351.3)            (232.3)    (244.5)
top3        320.5      332.7      +12.2   220.3      231.1      +10.8
            (336.5)    (349.3)            (231.3)    (242.7)
spread      2.6        5.2                2.5        4.5
            (2.7)      (5.5)              (2.6)      (4.8)
latest      323.0      337.9              222.7      235.7
            (339.2)    (354.8)            (233.9)    (247.5)
==========  =========  =========  ======  =========  =========  ======

Against release 1.1's tree (top run 24), the spread on sign-off's reading
fell from 20.4 to 5.2 ps at SS and from 23.5 to 4.5 ps at FF, and the
latest tap from 401.6 to 354.8 ps derated. The two halves now read alike
on both extractions, since every held net is a straight run. But all
twelve taps come 11 to 15 ps later on sign-off's SPEF, and
the latest tap misses the plan's 350 ps share by 4.8 ps derated.

Cause
-----

A session of the timer with both netlists, as flat timing reads them,
read the tree's arrivals pin by pin on each pair of SPEFs. The gap builds
up along the held runs: 1.5 ps at the last trunk buffer's input, 6.3 ps
at the root's, 12.5 ps at the west half's and 14.7 ps at a west column
buffer's. The short nets from the column buffers to the taps add 0.3 ps.

The totals agree. ``htree_root_clock`` reads 3990 ohm and 45.7 fF on
sign-off's SPEF and 3980 ohm and 44.5 fF on the flow's. The split does
not. Sign-off's SPEF gives ``htree_west_0_clock``, two M6 runs of 78.8
and 77.2 um, eight resistors in all, one for each routed shape::

  *RES
  1 *699653:Y *23290:8 35.2447
  2 *23290:8 *23290:21 42.0352
  3 *23290:21 *23290:25 936.675
  4 *23290:25 *23290:38 45.0654
  5 *23290:38 *699632:A 36.3144
  6 *23290:21 *23290:53 917.287

while the flow's extraction cuts the same wire into pieces of about 4 um
and 48 ohm (44 resistors). A run of 160 um taken as one section is a
lumped line, which is slower at its far end than the distributed wire,
and the slower edge then also slows the next buffer.

To see whether the wire or the sectioning makes the gap, we extracted the
same layout again three times with sign-off's own settings (OpenROAD's
extraction, the kit's rules and its cut resistances from ``setRC.tcl``),
from the final DEF as it is and from copies whose held M6 and M7 runs are
drawn as chains of pieces of at most 16, 4 and 1 um. The metal is the
same in every copy. Arrivals at SS without derates, in ps:

==========================  ======  ========  =======  =====  =====  =====
pin                         flow    sign-off  as is    16 um  4 um   1 um
==========================  ======  ========  =======  =====  =====  =====
``htree_trunk_2/A``         101.6   103.1     103.1    101.0  101.4  103.3
``htree_root/A``            158.0   164.3     164.3    157.9  157.9  160.9
``htree_west_0/A``          227.6   240.1     240.1    229.3  228.8  232.7
``htree_column0_0/A``       274.7   289.4     289.4    277.2  276.5  280.7
``u_slice0`` tap            323.0   337.9     337.9    325.6  324.7  329.0
==========================  ======  ========  =======  =====  =====  =====

The DEF as it is gives sign-off's figures to the digit, so the copies
measure sign-off's extraction itself. Pieces of 16 and 4 um agree within
1 ps, and within 2.6 ps of the flow's reading. At 1 um the resistance
grows by 3% (4108 against 3990 ohm on the root's net), because each piece
is drawn with its own end extension of half the wire's width, so the
pieces overlap, and that copy reads 4 ps later. The wire itself therefore
reads about 325 ps to the latest tap, 341 ps derated, and the 13 ps by
which sign-off's SPEF reads it later come from its one section per shape.

This is the cause that top run 24 found on release 1.1's root net, where
the coupling sat at the far node of one 157 um shape. The held tree
draws every upper net as such straight shapes, so it now touches every
net of the tree's upper levels.

What follows
------------

The latest tap stays open in ``signoff/pending`` with a reason that
starts with 'tool:'. The design is judged on sign-off's reading, which
misses the share by 4.8 ps. ``make tree-sections`` stands in for that line:
it cuts the held runs into 4 um pieces, extracts the top as sign-off
does, and runs flat timing at SS in ``func`` on that SPEF and sign-off's
SPEF of the slice, with the flow's reading beside it.

Not checked
-----------

The copies were read only for the tree's arrivals and the flat timing at
SS in ``func``. FF, ``shift`` and the other nets were not extracted from
the copies. A layout whose held runs are drawn in pieces was not built,
and sign-off was not run on one.
