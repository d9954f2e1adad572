Top run 02: the top's own trees
===============================

Run
---

Trees under the four top taps, built on the tap roots with the clock
gates' own nets, then balanced to the slices' insertion from their Liberty
with delay buffers ahead of each root.  Three variants at the tree stage.

Result
------

==========================================  =========  =========  =========
Figure (SS, from the tap)                   tree 0     tree 1     tree 2
==========================================  =========  =========  =========
One call, gated nets with the roots         193 ps     239 ps     304 ps
Gated nets first, one gate per column        179 ps     193 ps     263 ps
Gated nets first, gates copied per column    139 ps     183 ps     186 ps
==========================================  =========  =========  =========

With the gates copied, delay buffers bring every tree within 10 ps of
the slices' insertion (231 to 241 ps at SS, 140 to 149 ps at FF, by
Liberty).  Putting all router registers on one tree took the router's
failing ends at the tree stage from 155 to 26 in that comparison; the
repairs of later runs left between 26 and 145 of them.

Diagnosis
---------

The tree builder balances a gated branch only when the gated tree already
stands, and a gate whose registers span the spine gets a gated tree of up
to 245 um.  Balancing the top's trees to 200 ps instead of the slices'
insertion left 2,100 hold misses at the slices' return ports (about 10 ps
each), which balancing to the slices removed.
