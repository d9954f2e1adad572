Top run 23: holding an H-tree drawn before routing
==================================================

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

Second try: special wires
-------------------------

The same eleven nets were then drawn as special wires (0.16 um rectangles,
VIA67 at the turns) and the nets marked special, as the grid's straps are,
again from the clock-tree database and with the same routing. Every special
wire came out of detailed routing exactly as drawn (the two DEFs' entries of
each net are equal), and the router routed the other nets around them::

  [WARNING DRT-9828] 11 signal net(s) marked special stay as they are: open
  htree_trunk_0_clock htree_trunk_1_clock ...

The route ended with 37 violations, all between htree_trunk_0_clock and
htree_trunk_1_clock at x = 629.2 um: the scratch script put both nets'
vertical runs down the east margin on the same M7 track, so they overlap
(cut short and end-of-line keep-out on V6, M6 and M7). That is a fault of
the drawing, not of the method. The pins were left unconnected, since only
the M6 and M7 runs were drawn.

Conclusion
----------

Ordinary wires, dont_touch included, do not hold a route through global and
detailed routing, while special wires do. The tree stage will therefore
draw each tree net as special wires, each net on a track of its own,
together with the via stacks from each buffer's M1 pin to M6, and the
finish stage will turn them back into ordinary routed wires before the
final DEF, so that extraction and sign-off read them as signal wires. The
wide wire is kept in view, since the tree's delay is mostly wire
resistance.

Not checked: timing, taps and connectivity of either try, which were not meant to be used. The scratch scripts are not part of the flow.
