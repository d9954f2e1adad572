Silica-AGU design plan
======================

Silica-AGU is the block-linear texture and copy address generator of a GPU
cluster. It is built in ASAP7 at 1.1 GHz as a top level, ``agu_top``, that
holds a register port, a level-table builder, a router and eight identical
hardened slices, ``agu_slice`` (``u_slice0`` to ``u_slice7``), each with four
64x256 SRAM macros. The function and everything seen at the ports is in the
Interface specification. This plan gives the units, the pipelines, the
floorplan and the clocking.


Top level
---------

Register port (``agu_reg_port``)
   The ``cfg_clk`` side holds one access at a time. It captures ``reg_we``,
   ``reg_addr`` and ``reg_wdata`` into registers without reset and raises a
   request level, which crosses into ``clk`` through ``agu_sync``. The core side
   copies the captured fields when the synchronized request rises, so they are
   stable for at least two ``clk`` cycles before use. The core side shows two
   levels back to ``cfg_clk``: ``busy`` from taking an access until the request
   falls again, and ``done`` once the access is finished. The ``cfg_clk`` side
   completes an access on ``done``, and takes a new one only while both
   synchronized levels are low. After a ``cfg_clk`` reset this keeps an old
   acknowledge from completing a new access.

Level-table builder (``agu_level_table``)
   Eight descriptors and their tables of 15 levels (offset, width in GOBs,
   block code) plus the array stride. A commit walks one level per cycle (two
   if the size product needs it), so a walk of 15 levels takes at most 32
   cycles. The table is read at edges 1 and 2 of the request pipeline.

Router (``agu_router``)
   Checks and clips the request, computes the level base (base plus layer times
   stride plus level offset), cuts bands and strips, and deals strips to the
   eight slices through one output register and one spine register on each
   140-bit bus. It emits at most one strip per cycle.

Request latency, from the request's transfer (edge 0) to the first read's
register (edge N):

====  =======================================================================
edge  stage
====  =======================================================================
1     level-table read, descriptor and level select, layer x stride partial
      products
2     level-table read completes, stride product completes, checks
3     level base add, first strip cut
4     router output register
5     spine register
6     slice input register (the strip queue is bypassed when empty)
7     iterator: first line
8     block row times width in GOBs
9     add, GOB offset and swizzle: line address
10    tracker compare and allocate
11    read register (``rd_valid``)
====  =======================================================================

One cycle is spare. It goes to the tracker or the address add, whichever the
first placed timing shows short.


Slice pipeline
--------------

A slice walks its strips one line at a time, allocates each line in the
tracker, issues one read per needed sector, writes the returns into the four
macros (sector ``k`` into macro ``k``, at the word of the line's entry) and
emits the sectors in order from an order queue.

Strip queue (``agu_strip_queue``)
   Two strips, bypassed when empty.

Sector iterator (``agu_sector_iter``)
   Produces one line use per cycle: line row, line column, the 4-bit mask of
   the sectors that the strip needs of the line, and its kind. The kind is
   ``plain``, ``merge_in`` (first line of a strip with ``merge_in``, allocated
   and later completed by a ring record) or ``merge_out`` (last line of a strip
   with ``merge_out``, sent as a ring record and not allocated).

Address pipeline (``agu_addr_pipe``)
   Two stages: block row times width in GOBs, then the add, the GOB offset and
   the swizzle, giving the 38-bit line address.

Line tracker (``agu_line_tracker``)
   ``TRACKED_LINES + 4`` entries, each holding valid, the line address, the
   needed mask (the union over its uses), the returned mask and a use count.
   In one cycle it compares a line address with every valid entry and then
   either adds the use to the matching entry or allocates the lowest free
   entry. The same cycle's next state also takes a ring record's sectors, the
   returned bit of the return being written, and the release of a use by the
   output sequencer, so back-to-back updates to one entry always see each
   other. An entry is freed when its use count reaches zero. Since a use
   releases its entry only after all of its sectors were written, all reads of
   a freed entry have returned. A lookup stalls when no entry is free, the
   order queue is full or the read queue has no room for four reads.

Ring merge (``agu_ring_merge``)
   A ``merge_out`` use becomes a record to the next slice. Incoming records
   wait in an 8-record queue. The head record merges into the oldest
   ``merge_in`` slot that has not merged yet, once that slot exists. The
   merge adds the record's sectors to the slot's mask and to its entry's
   needed mask, and queues reads for sectors that the entry had not yet
   needed. A merge and a lookup share the tracker's update port, and the
   merge wins.

Read issue
   A queue of sector reads, in the order the tracker produced them, feeding
   the ``rd`` output register. A skid register behind ``rd`` takes the read
   that ``rd_ready`` refuses, and the queue stalls while the skid register
   is full, a registered state. ``rd_ready`` so reaches only ``rd``, the
   skid register and their flags, and the port's paths are short for setup
   and for hold alike, which the top needs on a port that passes straight
   from the die edge into the slice.

Return path
   A return is captured in a register and written into macro ``k`` in the
   next cycle. Its returned bit is set in the same cycle as the write. Writes
   win over output reads, so ``ret_ready`` never falls outside reset.

Output sequencer (``agu_out_seq``)
   The order queue holds ``TRACKED_LINES + 4`` slots of entry, own mask and
   a merged flag. The head slot is ready when its merged flag is set (or it is
   not a ``merge_in`` slot) and its mask is within the entry's returned mask.
   The sequencer reads the ready slots' sectors in order, up to two per cycle
   from different macros that are not being written that cycle, into a
   four-sector output queue that drives ``sec_data``. The queue is a head
   register and three words behind it. Sectors enter only behind the head,
   as long as those three words have room, and the head loads from them
   when it is empty or sends. ``sec_ready`` therefore reaches only the
   head's load and the two counts, for the same reason as ``rd_ready``. The
   last read of a slot releases its use in the tracker.

Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the ring and of this pipeline (described under Protocol
models) settled what the first plan left open:

- A ``merge_out`` use takes neither an entry nor the tracker's update port. It
  waits only for room in the ring.
- A merge waits for room for two reads in the read queue, and a lookup for
  four. A merge without that room overflowed the queue in the model.
- A merge and a lookup never update the tracker in one cycle. When they did,
  the model read a sector twice.
- The next state of an entry is built from its current bits plus every update
  of the cycle. Writing back a whole entry read at the start of the cycle lost
  a returned bit that landed in the same cycle as a merge.
- The output sequencer finishes at most one slot per cycle, because the
  tracker takes one release per cycle. Its second read may start the next slot.
- Stall decisions read registered state, so an entry or slot freed in a cycle
  is used from the next cycle on.
- A lookup stalls when no entry is free, even when it would hit.
- A plain slot enters the order queue already marked merged.

Why the ring cannot deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice sends records only for its strip's last line, and the receiver
merges them in order as it walks the next strip of the same band. A sender can
be held only by a receiver whose queue is full, which happens when the
receiver is still on an earlier strip. The ring model found that a wait can
close around the ring only when a band has more strips than there are slices
and a strip has at least ``S * (Q + 1)`` line rows (``S`` slices, ``Q``
records of queue). Bands of 8 line rows keep that out of reach for any queue
depth of one or more, so the bands are what make the ring safe. The 8-record
queue keeps the rate, since a sender then never waits for a receiver that is
busy on the same band.

Throughput
~~~~~~~~~~

A line whose four sectors are all needed holds its entry from allocation
(edge 10) through four reads, the memory round trip ``R``, the write of its
last return and four output reads. With the read queue and the output queue
running ahead, about 10 cycles of that are the slice's own. At one sector per
cycle a line is emitted every 4 cycles, so ``(R + 10) / 4`` entries are in use.
At ``R = 4 * TRACKED_LINES - 1 = 231`` that is 61 entries, within the 62 that
are built.


Floorplan
---------

Slice
~~~~~

A slice is drawn in its own frame with its outer edge north. The read, return
and sector-output pins (575 of them) sit on that edge between the macro
columns, the clock at the centre of the south (inner) edge with the strip bus
beside it, and the ring pins on the west (``ring_in``) and east (``ring_out``)
edges near the south corner, where the neighbouring slices' ring pins are.

The four macros stand in two columns against the west and east edges, from
the north edge down. Macro ``k`` holds sector ``k = {y[1], x[4]}``, so the
column follows ``x[4]`` and the row follows ``y[1]``. Sectors 0 and 1, which
every one-row level and most footprints need, are then in the north row next
to the return and output pins. The macro's 521 signal pins lie on one 46.8 um
edge, so the east column is placed as drawn and the west column is mirrored,
and both face the logic between them. Rows stop 6 um short of a pin edge,
which gives the router a channel to reach the pins at the M4 pitch.

The RTL was frozen at commit acf32de. The outline was fixed then from the
frozen netlist (``TRACKED_LINES`` at 58). Placed on the first, smaller
outline, its cells with the scan swap and the placement's repair buffers
took 5,156 um2, and the four macros take 6,224 um2. At 53% utilization that
is a core of 21,472 um2, which on the row and track grid becomes
146.448 x 146.880 um, in a die of 148.176 x 149.040 um.

Utilization is measured on the finished slice, as the targets script reads
it from the final DEF: the area of every standard cell (logic, scan flops,
clock tree, repair and hold buffers) with the tap cells and the four
macros, over the core area. Filler cells are not counted, and the slice
has no decap cells. The target is 53% within one point either way, on the
outline above. The placed slice reads about two points lower, since the
tree, the hold cells and the routing repairs come after placement.

Top
~~~

The top places slices 0 to 3 west to east in the north row, outer edge north,
and slices 4 to 7 east to west in the south row, turned by 180 degrees so that
their outer edge faces south. Every ring link then joins neighbours, and the
links from slice 3 to 4 and from 7 to 0 cross the spine at the east and west
ends. Channels between slices in a row are 8 um and hold no cells. The spine
between the rows is 30.24 um (14 rows) high and holds the top's own logic: the register
port and the level table at the west end beside their pins, the router next to
them, then the spine registers of each bus under their own slice. The strip
buses run east on M6 over the slices, which route only up to M5. A spine of
20.52 um left more nets than tracks over the router once the hold buffers were
in, and its routed top kept 2,914 violations after the ECO (top run 10).

The die is 635.04 x 339.12 um: a 6 um west margin, four slices with three
channels, and a 12 um east margin for the clock's trunk down from the
northeast corner, by two rows of slices, the spine and 5.4 um at the north and
south edges for the port buffers. Each read, return and output pin of the top
lies on the die edge over the matching pin of its slice, in slice order.


Clocking
--------

``clk`` enters at the northeast corner. A scripted H-tree on M6 and M7 carries
it down the east margin to the spine, west along the spine to the centre
between columns 1 and 2, and then through three balanced levels to the column
pairs, to the columns, and up and down to the two slices' clock pins. Four
more taps, one at each column point after its last buffer and at the same
depth as the slice taps, clock the top's own registers through trees balanced
to the slices' mean register arrival, which the slice's views stage writes at
each corner. Buffers are LVT.

The top's scan chains are stitched again by clock leaf once the trees
stand, so that a hop between neighbouring flops shares its clock down to the
leaf and needs no hold buffer.

The tree's wires
~~~~~~~~~~~~~~~~

The tree stage places the buffers and then routes the clock pin's net, the
trunk, the root's net and the two halves' nets on their own, before any
other net has a wire, on M6 and M7 only. It then holds them. These nets and
the cells on them are dont_touch, and the routing stages mark the nets
special while the global and detailed routers run, so that both route the
rest around their wires and move none of them. The short nets from a column
buffer to its three taps, and the taps' own nets, stay with the router,
because the taps are sized again on the routed top.

The grid is drawn before the tree stage, so a change of the grid can still
move the tree, but only through the tree stage's own route, which has
nothing else to avoid. When the tree was routed with everything else,
every change of the grid moved it, and its taps with it (top run 21).
Routing beside the held wires matters too: signal wires on the next tracks
put up to 30 fF of coupling on the root's net, and dont_touch alone let the
detailed router move held wires to make way. The tree stage therefore
blocks the two tracks on each side of every held run longer than 2 um, on
the run's own layer, with strips of the least width, and the finish stage
removes the strips before the final database.

Routed alone, each held net is a straight M7 run down the east margin or a
straight M6 run along the spine. The span that holds the trunk's corner
turns from M7 to M6, and where two of the tree's nets share a stretch of
the spine they take neighbouring tracks: the trunk's last span and the
root's east branch both run between x = 315 and 470 um.

The wires are the least width (32 nm; 11.9 ohm and 0.18 fF per um on M6,
12.5 ohm and 0.15 fF per um on M7) under a rule of double spacing. A wider
wire would cut the resistance, but the kit's vias must be exactly as wide
as the M6 or M7 wire that they land on, so a wide run needs a narrow neck
at every via, and the router draws wide M6 and M7 wires at the least width.

Spans and buffers
~~~~~~~~~~~~~~~~~

A span of length L between two buffers costs the buffer's delay t and about
0.5 r c L^2 in the wire. With t near 28 ps for a loaded BUFx16f at SS and
r c = 2.1e-3 ps/um^2 on M6, the delay per micron is least at
L = sqrt(2 t / (r c)), about 163 um, and stays within 5% of that least
value from 120 to 220 um. On M7 (r c = 1.9e-3 ps/um^2) the least lies at
173 um. The script cuts each run into the fewest equal spans of at most
220 um. The trunk's 481 um (167 um down the margin and 314 um along the
spine) become three spans of 160 um, each half's 156 um one span, and each
column pair's 78 um one span. Four spans of 120 um, as in release 1.1,
cost a buffer more and read 346 ps at the tree stage against 326 ps.

The trunk's buffers are BUFx16f. The root is a BUFx24, since it drives both
halves, 312 um of wire in all. Each half's last buffer is sized by the tree
stage on the held wires, extracted: of the pairs of sizes that bring the
taps within 2 ps of the least spread at SS and FF together, the one with
the earliest latest tap is taken. The column buffers are BUFx12f. Each tap
is sized from BUFx4 to BUFx24 for its own arrival, once at the tree stage
and again in the ECO on the extracted routed top, to even out the short tap
nets and what the routing beside the tree adds. The root stands at the
centre between columns 1 and 2, so that both halves have the same wire.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Both limits are read at SS over the sinks of the tree in both levels, the
clock pins of every register and every SRAM. A clock gate's pin lies inside
the tree, and its enable is a timed check, so it is not a sink. The limits
apply to the tree's own delays. The 5% OCV derates belong to the setup and
hold checks, which credit the common path, and counted into the latencies
they would make a sink 600 ps down the tree read 60 ps of skew against
itself. Flat timing prints the derated figures beside the judged ones.

The H-tree's share ends at each slice's clock pin, and at each top tree's
root, and the slice's share starts there. The shares are these:

=================================  ==============  =========
share                              insertion (ps)  skew (ps)
=================================  ==============  =========
pin to the taps (H-tree)           350             10
tap to a slice's sinks             225             60
top's registers, either side       10              20
total                              585             90
=================================  ==============  =========

The taps are aimed at 10 ps of spread at SS and at FF, half the
specification's 20 ps, so that the limit holds on either extraction of the
top. Inside a slice, the registers and the four SRAMs must lie within 60 ps
of each other, and the latest within 225 ps of its clock pin. The top's own
registers hang on four taps of their own through trees balanced to the
slices' mean arrival, and must lie within 10 ps of the slices' window on
either side, so that all sinks of both levels lie within 10 + 60 + 2 x 10
= 90 ps, and the latest within 350 + 225 + 10 = 585 ps of the pin, which
leaves 15 ps of the 600. An SRAM's clock pin is a sink like any register's,
so each SRAM's clock buffer is hung at the level of the tree that brings
it nearest the registers' mean.

Like insertion and skew, the taps' spread and the H-tree's share are
judged on the tree's own delays, and flat timing prints the derated
figures beside them. On the finished top of release 1.2 the flow's
extraction puts the latest tap 323.0 ps after the pin at SS (339.2 ps
derated). Sign-off's SPEF reads it 337.9 ps (354.8 ps derated), about
13 ps later at every tap, because sign-off's extraction gives each routed
shape one RC section, and each held run of the tree is a single straight
shape of up to 160 um, so it is read as a lumped line. The same
extraction, with the same rules and cut resistances, of the same metal cut
into pieces of at most 4 um reads 324.7 ps, near the flow's figure
(top run 27). Both readings lie within the 350 ps share.

``cfg_clk`` enters on the west edge and clocks only the register port's
``cfg_clk`` side (80 registers after ECO 2). The two clocks are
asynchronous. The only crossings are the register port's request and
pending levels into ``clk`` and its ``busy``, ``done`` and armed levels back,
each through a two-stage synchronizer, and the fields that those levels
qualify.

Both levels see the same mode settings: ``func`` with ``scan_en`` at 0, and
``shift`` with ``scan_en`` at 1 and both clocks at 10 ns. Port delays count
from the mean clock arrival at the registers.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's ports are budgeted from the top's. The read, return and output
ports go straight from the slice's outer edge to the die edge, so the top
spends its port buffer and a few microns of wire (about 50 ps at SS). The top
counts its port delays from its own registers' mean clock arrival with the
late derate, while the slice's registers are timed from their tap with the
early one. On about 500 ps of clock that costs another 50 ps (49 ps at the
top's clock-tree stage in run top_09), so each budget grows by 100 ps. The
strip bus and the ring are register to register at the top.

==============================  ==========  ===========  ==========================================
ports                           input (ps)  output (ps)  derivation
==============================  ==========  ===========  ==========================================
``rd_*``, ``ret_*``             555         555          455 at the top + 50 + 50
``sec_*``                       465         465          365 at the top + 50 + 50
``strip_*``                     300         300          spine register clock to output 60, up to
                                                         150 um of wire 200, margin 40
``ring_in_*``, ``ring_out_*``   500         450          slice s drives by 432 ps, the link's wire
                                                         keeps 68 ps, slice s+1 gets 382 ps
``err``                                     500          up to 550 um west to the status register
``scan_*``                      40%         40%          of the period
==============================  ==========  ===========  ==========================================

For hold, every input of the slice keeps 26 ps inside the slice. The top
times a slice's ports from one of its own registers, and the timer credits
no common path between that register's clock and the slice's pin, so a
path into a slice sees the 5% derates on the H-tree above the tap each way:
0.10 x 258 ps at FF for release 1.1's tree, and 0.10 x 234 ps for the held
tree. The outputs keep none, since at the top each passes a port buffer
and has the setup to spare for the top's own hold cells. Flat timing times
every ring link at SS and FF, the links between slices that share only the
root included.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception is in the constraints with its reason beside it. The ones
inside ``clk`` are these, with the argument that makes each safe.

- Setup from ``scan_in`` is false in ``func``. Case analysis holds
  ``scan_en`` at 0, and every scan flop's SE pin is driven from ``scan_en``
  through buffers only (the floorplan check traces this on the slice's
  placed netlist and on the finished top). A flop with SE low captures its D pin, so a value on a
  chain's first SI pin never reaches a register in ``func``. The hold check
  of those paths stays, and ``shift`` times them in full.
- Paths to ``scan_out`` are false in ``func`` for the same reason: the
  chain's last flop drives the port only as scan data.
- ``rst_n`` (and ``cfg_rst_n`` at the top) has a delay bound instead of a
  clocked check, and no hold check. The pins are asynchronous, and only the
  reset synchronizers take them in ``func``. The bound is one period from
  the slice's pin and two from the top's, which leaves the wire to the
  farthest slice its own period.
- Between ``clk`` and ``cfg_clk`` every path has a bound of the shorter
  period and no hold check. The clocks are asynchronous, and each crossing
  goes through a two-flop synchronizer or is data held steady until its
  synchronized qualifier arrives.


Power
-----

Each slice carries M1 and M2 rails and M5 straps (a pair every 2.7 um), joined
to the macros' M4 straps. The top carries M6 and M7 straps, a pair of each
every 5.4 um, which leaves room for the tree and the buses, and M8 and M9 for
power only. The top joins each slice's M5 straps from M6 and is fed from
16 um bumps on a 50 um grid for each rail, with a row of bumps along the
middle of the spine.

The static drop may reach 3% of the supply on each rail at SS (18.9 mV of
0.63 V), with 5 mW per macro, and the drops of the two levels add at a
slice's cells. We share it by where the current flows:

=====  ============================  ===========================================  =====  ========
level  current at SS                 path                                         share  measured
=====  ============================  ===========================================  =====  ========
slice  62.6 mA (39.4 mW, 32.6 mW of  from the top's M6 straps, which cross each   0.3%   0.19%
       it in the macros)             M5 strap every 5.4 um, along M5 and down to
                                     the rails and the macros' straps
top    510 mA (321.1 mW: eight       from 91 VDD and 84 VSS bumps through M9 and  2.7%   1.91%
       slices and 5 mW of its own)   M8, then M7 and M6 down to every slice's M5
=====  ============================  ===========================================  =====  ========

The slice carries only its own current across one M5 strap pitch, so its
share is small and it keeps about a third of it as margin. The top carries
eight times that from its bumps, so most of the drop falls there.

Sign-off takes a slice's current at the top along the slice's middle row,
so at the top it reaches that row through M7 and the slice's own M5 straps,
and these carry most of the drop: with the grid of release 1.0 the top read
2.67% on VDD and 2.64% on VSS. Over each row of slices the top therefore
has two more M8 pairs between each two of its M8 pairs, so that every M7
strap there is fed from M8 each 8.3 um instead of each 25 um. The grid
stage draws them with the rest of the grid. In release 1.1 the finish
stage added them after routing, because made at the grid stage they moved
the routed tree and its latest tap came 18 ps later. The tree is now held,
and with the pairs at the grid stage its taps after routing read within
0.3 ps of those with the pairs left out (top run 26).


ECO 1: the first rejected request
---------------------------------

``STATUS.request_error`` says that a request was rejected, but not which
one or why. Release 1.3 adds ERROR_INFO (address 6), which holds the first
rejected request's bits 18:0 and its cause (Interface specification, First
rejected request). It is made as a late change to a signed-off block is
made: a scripted ECO on the routed top of release 1.2, whose RTL and
scripts stay frozen, so that make still rebuilds release 1.2 exactly. The
slices, their views and their sign-off are release 1.2's.

The change
~~~~~~~~~~

Two units change, both at the west end of the spine:

- The router splits its stage-1 check register ``s1_descriptor_ok`` into
  three (committed, level, layer), carries the request's descriptor and
  level into stage 1, where its layer and kind already are, and in stage 2
  registers the five reject terms
  (not committed, level, layer, copy not inside, footprint outside) in
  place of ``s2_reject``, together with the request's bits 18:0.
  ``s2_reject`` becomes the OR of the five term registers. That is 34 new
  flops and two removed. Like the other data registers of the stages, they
  have no reset, since ``s2_valid`` qualifies them.
- The register port's core side holds ERROR_INFO (22 flops), encodes the
  cause from the terms, captures on a rejection while ``request_error`` is
  clear or being cleared, clears it with ``request_error`` and adds it to
  the read multiplexer.

We register the terms, rather than add term registers beside
``s2_reject``, because the ECO copies each changed register's fan-in cone
from the patched netlist, and gate names do not match between two
netlists. Beside ``s2_reject`` the copied cones would be a second set of
the reject comparators on the stage-1 nets, which feed the router's
tightest paths. With the terms registered, the old ``s2_reject`` cone is
left without loads and is swept. The ECO script also reuses any net of the
start database that computes the same function of the same registers and
ports as a net of the copied cone, so that logic which stays alive in the
start, such as the end-of-rectangle compares that also drive the clipping,
is taken and not copied. Which nets it reuses is decided on random
simulation of both netlists, and sign-off's equivalence check then proves
the result against the patched RTL.

The OR after the term registers adds a gate or two to the paths from
``s2_reject`` into the queue pointers and ``req_ready_q``. The ECO's record
gives the router's stage-1 and stage-2 paths before and after at SS and FF
on sign-off's parasitics.

Frozen and changed
~~~~~~~~~~~~~~~~~~

The ECO keeps the ports, pin shapes and pin order, the outline, the place
of every start cell but those swept or replaced as fillers, the clock tree
but for the flops added or removed and at most one new leaf buffer in each
unit's tree, and the wires and vias on M6 to M9. The held H-tree nets must
come out equal in the DEF, and the tap report within 0.1 ps of release
1.2's on the same extraction. The taps keep their sizes: the ECO does not
balance them again.

The new flops are scan flops. Each joins the clock leaf of its own unit on
the top's trees (the router's on the tree of column 1, the core side's on
that of column 0) whose flop lies nearest to it, at most four new flops on
a leaf, and is stitched into that flop's ``clk`` chain right after it, with
its scan enable, so that both hops share the leaf and need no hold cell.
The core side has 7 leaves of 2 to 18 flops, and the router 34 of 3 to 26,
so four more on a leaf add a fifth to the largest leaves' load and double
or triple that of the smallest. A leaf that
would still pass the clock slew limit, or move its arrival by more than
2 ps, at SS on the flow's extraction, gets one new leaf buffer from its
parent net for the new flops.

The round
~~~~~~~~~

The ECO follows the round of the sign-off command's closing notes, in two
stages with a proof between them:

1. Synthesize the patched RTL with the release's synthesis script.
2. Read the routed start database and sign-off's parasitics of it at SS
   and FF, so that the repairs see sign-off's timing.
3. Remove the fillers.
4. Copy the changed registers' fan-in cones, taking the start's nets where
   they compute the same function, remove the two old registers, and sweep
   the gates left without loads.
5. Put each new cell at the mean place of the cells that it shares nets
   with, clock and stitch the new flops, and legalize with every start cell
   locked.
6. Estimate the new nets' wires from placement, keep sign-off's parasitics
   on the rest, and repair slew, setup and hold with every start cell
   dont_touch, so that the repairs add buffers and size only new cells.
   Timing is read by the tables alone, as sign-off's slack check reads it,
   without the layout stages' usual allowance for crosstalk and their
   share over the tables. Legalize again with the start cells locked.
7. Prove the edited netlist equal to the patched RTL before any routing.
   On the edited top the prover found no relation between the registers
   and ended undecided, so sign-off's equivalence of the routed ECO stands
   in, and the routing does not wait for this proof.
8. Destroy the wires of every net whose pins changed, hold every other net
   special, and route the changed nets alone, globally and in detail, on
   M2 to M5. With the rest held, this is the incremental routing of the
   closing notes.
9. Repair antennas and route the repaired nets again until none is left.
10. Fill, connect the supplies, and write the DEF, GDS and views.

A second round repeats steps 6 to 9 on the routed ECO's own extraction,
and only if the first routed round shows a setup or hold miss on that
reading. The slew and load limits are then sign-off's electrical check.
The bounds below cover both rounds together.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration, ``agu_top_eco1``, takes the top's limits
unchanged and adds bounds on the frozen figures, set from the patch's
netlist before the sign-off run. The patch copies G = 139 cells (125
gates, 13 inverters for start nets that it takes inverted, and the
inverter that puts the terms' OR on ``s2_reject``'s net), adds F = 56
flops and sweeps S = 83 cells, counted by the ECO script after the reuse
of start nets. The bounds allow a quarter again of the copied cells for
repair buffers, hold cells and antenna diodes:

- cells added at most 1.25 (F + G) + 2 = 245, the two being leaf buffers
- cells removed at most S + 2 = 85, the two old registers
- cells resized 0, since no repair touches a start cell
- cells moved 0
- nets rerouted at most 3 x 245 + 2 S + 40 = 941: about three nets for
  each added cell, two for each swept one, and the clock leaves and scan
  enable nets that the new flops join

An earlier count of the patch, before the script took inverted start nets
and replaced ``s2_reject`` on its own net, gave G = 174 and S = 174, and
the first bounds (289, 176 and 1,255) came from it.

Three things came out of the first layouts that the plan had not foreseen.
The layout stages read the router's paths about 200 ps worse than
sign-off does, because their aim at sign-off adds crosstalk and a share
over the tables that our sign-off does not count. Repair on that reading
added 78 cells in the edit stage and 173 in a second round, against 4 and
none on the tables alone (top runs 28 and 29).

The router cannot reach a new cell's pins under M1 and M2 wires that it
must keep, so the nets whose wires cross the new cells there are routed
again too (364 in top run 29). And some changed nets had M6 and M7 wires in
release 1.2 that the ECO's routing on M2 to M5 takes away, so the frozen
layers are M8 and M9 with their vias, and the held tree's nets are
compared in the DEF on their own.

Its bench, coverage and mutants run on the patched copy of the RTL and
bench, equivalence compares the ECO's layout with the patched RTL, and the
project's own checks (scan shift through every chain, the four-state
check, flat timing with the taps, the targets and the floorplan check) run
on the ECO's top as on the release's.


ECO 2: the register port after a core reset
-------------------------------------------

Two faults of the register port's crossing showed only when the core reset
(``rst_n``) came alone during a register access. Release 1.4 mends them as
a second scripted ECO, on the routed top of release 1.3, whose RTL and
scripts, ECO 1's included, stay frozen. The slices are release 1.2's.

The faults
~~~~~~~~~~

The host may hold ``reg_req`` through the acknowledge cycle. The
``cfg_clk`` side took the next access as soon as it saw the core's busy
and done levels low, which in normal operation they are not at that edge.
A core reset clears both at once, so the port could take the access that
it was acknowledging as a new one, and answer the host's next access with
its acknowledge and data.

After a core reset the core waited 16 ``clk`` cycles and then took the
synchronized request. The ``cfg_clk`` side keeps the request of an access
whose done it saw before the reset until it has completed that access,
which takes up to about three ``cfg_clk`` cycles. Below about 200 MHz the
wait ended first, so the core performed a finished access a second time:
a commit ran again on the zeroed staging descriptor.

The change
~~~~~~~~~~

The ``cfg_clk`` side takes no access in the acknowledge cycle. It keeps the
access it owes in a register of its own (pending), set when it takes an
access and cleared when it completes it, and drives the request level from
pending only while it sees the core armed. Armed is a third level from the
core, which a core reset clears and which rises once the core, after its
synchronizers have refilled, has seen the request low. So after a core
reset the port lowers the request of an access that it still owes, and
raises it again once the core is armed. The core takes a request only while
armed, and only when it sees both the request and pending high.

An access whose done the ``cfg_clk`` side saw before the reset is completed
from that done, and its request and pending fall, before the core can be
armed. An access that the core had not finished is performed once after
the reset. No count or clock ratio enters the decision. The ``cfg_clk``
side waits two cycles after its own reset before it takes an access, as
before, so that busy, done and armed have passed their synchronizer.

The port sees armed up to two ``cfg_clk`` cycles late, so after a short core
reset it may raise a request on the armed of before the reset, see the reset
next and lower the request, and raise it once more. To keep the core from
taking that access twice, the core holds an access as done until it sees
pending low, not the request: a request lowered and raised again while the
core holds the access is not taken again, and the port still sees done and
completes. With done held so, an access finished two ``cfg_clk`` periods
before a core reset is always seen done by the port, which gives the
specification's rule, also when two resets come close together.

The core's read data register has no reset, and after a reset the core
performs nothing until the port's request has been low, so a read that the
port completes from a done seen before the reset takes the data read
before it. The 16-cycle wait goes, and two flops of settling take its place.

The cost is nine flops (pending, the request level, armed, two of armed's
synchronizer, two of pending's synchronizer into ``clk`` and two of
settling) for five removed (the old request register and the four-bit wait
count), and a few gates. Armed crosses to ``cfg_clk`` through the two-flop
synchronizer that already carries busy and done, widened by one bit, and
pending crosses to ``clk`` through a synchronizer of its own.

Frozen and changed
~~~~~~~~~~~~~~~~~~

What ECO 1 keeps, ECO 2 keeps against release 1.3: ports, pin shapes and
order, outline, the place of every start cell but those swept, the clock
tree but for the flops added or removed, M8 and M9 with their vias, the
held H-tree's nets equal in the DEF and the tap report within 0.1 ps of
release 1.3's on the same extraction. The new ``cfg_clk`` flops join a
``cfg_clk`` leaf and chain, and the new ``clk`` flops a leaf of the core
side's tree, each after the nearest flop of its own unit.

The round is ECO 1's, with one step added to the copy of cones. Most of
the pins that change (the enables of the 74 access registers on both
sides) change only because ``take`` changes. Copying their cones would
copy 143 gates and sweep 213. Instead the script follows each changed
pin's cone down both netlists while the gates match, skipping the start's
buffers, to the nets where the function first differs, and gives those
start nets the new logic: each such net's loads move to a copy of the new
net's cone, and the gates above it stay. Random simulation then checks
every register pin and output against the patched netlist. A pin whose
nets clash with another pin's, or whose nets would change a pin that must
keep its function, takes its own copied cone instead, and the check is
made again. On ECO 2, 109 of the 112 changed pins are kept so, by five
start nets. ECO 1 keeps the script's earlier behaviour, since the step is
asked for by an option that only ECO 2's make file gives. A flop of a unit
that the patch adds whole (pending's synchronizer) takes the leaf and
chain of the unit around it.

The new cells are legalized with keep-outs over the start's M1 and M2
wires within 20 um of them, so that no net must be routed again only for
the router to reach a new cell's pins. ECO 1 routed 364 nets again for that
reason. A first layout of ECO 2 without the keep-outs routed 157 so, among
them a gated clock net of the level table, whose new wire moved its leaves'
arrival by about 5 ps and took hold at FF from 10.9 to 5.3 ps (top run 30).

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration, ``agu_top_eco2``, takes the top's limits
unchanged (the locked ``agu_top_eco2.limits.toml`` equals the top's) and
adds bounds on the frozen figures against release 1.3, set from the patch
before the sign-off run by ECO 1's rules. The patch gives five start nets
new logic, copies G = 36 cells (35 gates and one inverter), adds F = 9
flops, sweeps S = 22 gates and removes the 5 old registers:

- cells added at most 1.25 (F + G) + 2 = 58
- cells removed at most S + 5 = 27
- cells resized 0, and cells moved 0
- nets rerouted at most 3 x 58 + 2 S + 40 = 258

Its bench, coverage and mutants run on the copy with both patches, whose
bench holds ECO 1's runs and the new ones, equivalence compares the ECO's
layout with that RTL, and the project's own checks run on its top as on
the other two.
