Top run 23: an H-tree drawn before routing is routed again
===========================================================

We want the H-tree's wires to stay where the tree stage puts them, so that
routing, the power grid and later ECOs cannot move the taps. This run tried
the simplest way: draw the wires as ordinary routed wires before global
routing and leave the routers to them.

The run started from the clock-tree database of release 1.1 (top run 21).
A scratch script (not part of the flow) drew eleven of the tree's nets (the trunk, the root, both
halves and the four column nets; the taps were left out) as straight M6
runs along the spine and M7 runs down the east margin, 0.16 um wide (the
next width in the layers' width table) under a rule of 0.072 um spacing,
each on the nearest free track between the grid's M6 or M7 straps. The nets
were marked dont_touch. The route stage's global and detailed routing then
ran as in the flow, at 8 threads.

Result
------

The router kept none of the drawn wires. Every one of the eleven nets was
routed again at the least width, with jogs on M7:

=====================  =====================================  ========================
net                    drawn                                  routed
=====================  =====================================  ========================
htree_root_clock       one M6 run, x 158.259 to 470.595 um    9 M7 pieces, 18 VIA67
htree_west_0_clock     one M6 run                             9 M7 pieces, 18 VIA67
htree_trunk_3_clock    one M6 run                             8 M7 pieces, 16 VIA67
other eight nets       one M6 run, or M6 and M7               1 to 6 M7 pieces
=====================  =====================================  ========================

The log says why the width went::

  [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are
  written as taper, without the rule's spacing, since the cuts under them have
  to be as wide as the metal, or the layer's table of widths lacks theirs.

Detailed routing ended with 0 violations in 76 s. The drawn database and
the routed one were compared net by net on the DEF.

Conclusion
----------

Ordinary wires, dont_touch included, do not hold a route through global and
detailed routing. The next try holds the tree as the grid is held: the tree
stage draws each tree net's wires as special wires of a special net, so the
routers treat them as fixed metal, and the finish stage turns them back into
ordinary routed wires before the final DEF, so that extraction and sign-off
read them as signal wires. The pin access (a via stack from each buffer's M1
pin to M6) must then be drawn by the script too. The wide wire is kept in
view, since the tree's delay is mostly wire resistance.

Not checked: timing and taps of this run, which was not meant to be used.
