Protocol models
===============

A straddling line is allocated and read at once by the slice that emits it,
while the slice before it in the ring sends the sectors that its own strip
needs as a ring record. The record completes the line's order slot later. Two
Murphi models check this protocol with Rumur before the RTL is written. The
ring model runs two slices at the level of messages and checks ownership,
data, order and deadlock across the ring. The pipeline model runs one slice
cycle by cycle with all of its tables and checks that back-to-back updates,
returns and output reads never lose or corrupt a sector. Both are in
``model/murphi`` and run with ``make model``, outside CI.


Ring model
----------

``ring.m`` deals strips to two slices as the Interface specification states
under Bands and strips and Straddling lines. Strip ``n`` goes to slice
``n mod 2``, bands top to bottom and each band's strips left to right. Each
slice walks its strips one line use at a time. A plain or ``merge_in`` use
looks up the tracker, allocates the lowest free entry on a miss, adds its
sectors to the entry's needed mask and appends an order slot. A ``merge_out``
use sends a record into the next slice's receive queue. The head record merges
into the oldest unmerged ``merge_in`` slot once that slot exists. The memory
returns any outstanding sector of any entry at any time, and the consumer
takes the head slot once it is ready, or holds off.

Two requests share one surface. Request 0 reads line 2 of line row 0 whole
(sector columns 4 and 5). Request 1 covers sector columns 1 to 9 and three line
rows, so it is cut into a band of two rows and a band of one, each with three
strips, and every line row of it has a straddling line at both inner strip
edges. Its first straddling line is the line of request 0 and lands on the
same slice, so a record can meet an earlier use of its line in the receiving
slice.

==========================  =========  ===========
size                        model      design
==========================  =========  ===========
slices                      2          8
band height                 2 rows     8 rows
receive queue               2 records  8 records
tracker entries per slice   2          64
order slots per slice       2          64
sectors per line            2          4
==========================  =========  ===========

The model checks these properties:

- A record merges only into a waiting ``merge_in`` slot of its own line and
  request, and each line of a request is tracked by one slice only.
- The k-th record that a slice sends belongs to the k-th straddling line of
  the next slice. A record that the receiver does not expect is an error.
- Every emitted use carries exactly the sectors that its request needs of the
  line, merged ones included, and only after all of them returned. No sector
  of a request is emitted twice, and every one is emitted by the end.
- The use count of every entry equals the slots that point to it, every slot's
  entry holds the slot's line, and the returned mask stays within the needed
  mask.
- No state is stuck with work left (Rumur's deadlock detection), and from
  every state the work can still complete (a liveness property).

Inside one slice, emission order follows from the order queue being a FIFO, so
the message model does not check it separately. The pipeline model checks the
order of every sector.

Cover properties name the collisions that the workload must reach: a record
waiting for its slot, a slot waiting for its record, a record meeting an
earlier use of its line, a merge that needs no new read, an entry held by two
uses, a sender waiting on a full receive queue, and lookups waiting for an
entry or an order slot. A cover that is never hit fails the run.


Ring deadlock
~~~~~~~~~~~~~

A slice waits on the next slice only when the next slice's receive queue is
full of records for straddling lines that it has not walked yet. The walk never
waits for a record. A slot that waits for its record can stall its own slice's
walk, but never while the sender waits on that slice, because a sender waits
only on a full queue, whose head record then merges into the slot. A deadlock
therefore needs every slice of the ring waiting to send at once. Each slice is
then ``Q + 1`` line rows ahead of the slice it sends to, for a queue of ``Q``
records, and the last slice waits on the first, which has not yet started the
strip that its queue holds records for. With ``S`` slices this closes only when
a band has at least ``S + 1`` strips and a strip has at least ``S * (Q + 1)``
line rows. The model agrees at two slices:

===================  =====  ===============  ========  =============
band height (rows)   Q      request rows     states    result
===================  =====  ===============  ========  =============
2                    2      3                69,445    no deadlock
2                    1      3                56,828    no deadlock
5 (not banded)       2      5                167,148   no deadlock
4                    1      4                27,482    deadlock
6 (not banded)       2      6                79,823    deadlock
===================  =====  ===============  ========  =============

A single run at three slices, four strips, ``Q = 1`` and one band of 6 rows
also deadlocked, after 10.5 million states in 284 s. The same run with 5 rows
did not finish in five minutes and stays unchecked.

With eight slices and bands of 8 line rows a deadlock would need 72 rows in a
strip, so bands alone keep the ring free of deadlock for any receive queue of
at least one record. The depth of 8 records matters for rate. A queue that
holds a whole band's records for one strip lets a sender finish its strip
without waiting for a receiver that is already on the paired strip. Without
bands, a misaligned request of at least nine strips and 72 line rows would
deadlock.


Pipeline model
--------------

``tracker.m`` runs one slice, one rule per clock cycle. The memory's read
ready, one return of any outstanding tag, the consumer's ready, an incoming
record and the outgoing ring's ready are free inputs of every cycle. The state
holds the tables that the Design plan gives under Slice pipeline: the tracker
entries (valid, line, needed mask, returned mask, use count), the order slots
(entry, mask, merged flag), the receive queue, the read queue and ``rd``
register, the return capture register, four macros whose words hold the id of
the line that was written into them, and the output queue.

Within a cycle, every decision reads the registered state. The sequencer reads
up to two sectors in order from ready slots, skipping none, from different
macros and never from the macro that the capture register writes this cycle.
The head record merges if its slot exists, and otherwise a lookup may use the
update port. The tracker's next state combines the lookup or merge, the
returned bit of the write, and the sequencer's release, so updates to one
entry in one cycle all take effect. A return is captured, then written and
marked returned in the next cycle.

The stream at the tracker stage is nine uses with two records:

===  =========  ====  =======  ==============
use  kind       line  sectors  record sectors
===  =========  ====  =======  ==============
0    plain      0     0
1    merge_in   1     1, 3     0, 2
2    plain      0     1
3    plain      1     0, 2
4    merge_out  2     0, 2
5    plain      3     0
6    plain      0     0
7    merge_in   3     3        2
8    plain      2     0 to 3
===  =========  ====  =======  ==============

Lines 0, 1 and 3 are used twice with one use between, so a lookup can hit an
entry in the cycle that releases it or that a record merges into. Four lines
share three entries, so an entry is taken over by another line while its macro
words still hold the old line.

==========================  =========  ===========
size                        model      design
==========================  =========  ===========
tracker entries             3          64
order slots                 3          64
read queue                  5 reads    not given
receive queue               2 records  8 records
output queue                4 sectors  4 sectors
macros                      4          4
==========================  =========  ===========

The model checks these properties:

- Every sector that reaches the consumer was written by a return of the line
  that its entry holds, never by an older line or not at all.
- Each use emits exactly its own sectors, merged ones included, in ascending
  ``k``, and the uses in stream order.
- No entry is freed while a slot points to it or a read of it is outstanding,
  and no tag is reused before its return.
- No sector of a tracked line is read twice, the read mask of every entry
  equals its needed mask, and the read queue never overflows.
- From every state the stream can still complete. A lost return or merge
  leaves a slot that never becomes ready and fails this property.

Its covers require a merge and a return write on one entry in one cycle, a
lookup hitting an entry that is written or released in the same cycle, a
merge taking the port from a lookup, a merge with and without new reads, a
return write holding back an output read, two reads in one cycle including
one that starts the next slot, an entry taken over by another line, each of
the three lookup stalls, a ring stall and a full output queue.


Results
-------

Run times are wall-clock on this machine, four threads for the design runs
and one for the variants.

===================  =====================================  =========  =====  ======
run                  setting                                states     time   result
===================  =====================================  =========  =====  ======
ring                 design                                 69,445     3 s    pass
tracker              design                                 69,726     14 s   pass
ring_shallow         ``Q = 1``                              56,828     2 s    pass
ring_unbanded_five   one band of 5 rows                     167,148    8 s    pass
tracker_capture      returned bit set at capture            70,336     14 s   pass
===================  =====================================  =========  =====  ======

Each variant below is selected by a constant in its model and must produce its
counterexample. ``make model`` fails if one stops doing so. Steps are rule
firings in the ring model and cycles in the pipeline model.

=====================  =========================================  =======  =====
variant                change                                     states   steps
=====================  =========================================  =======  =====
ring_address           records pair with a slot by line address   57       5
ring_sender_fetches    the sending slice also tracks its line     138      7
ring_tall_band         bands of 4 rows, ``Q = 1``                 27,482   52
ring_unbanded          one band of 6 rows, ``Q = 2``              79,823   78
tracker_stale          returned bit at capture, and reads of a    89       5
                       macro while it is written
tracker_lost_return    a lookup or merge writes the entry back    94,730   24
                       from the start of the cycle
tracker_union_mask     a slot takes the entry's needed mask       7,541    11
tracker_merge_room     a merge does not wait for read queue room  9,679    17
tracker_port           a merge and a lookup in one cycle          305      6
=====================  =========================================  =======  =====


Counterexamples and tests
-------------------------

Each counterexample becomes a testbench case.

ring_address
   Slice 0 walks request 0's use of line 2. Slice 1 walks the first lines of
   request 1 and sends the record for the same line before slice 0 has walked
   its straddling use, and pairing by address merges it into request 0's slot.
   The test is a one-line request followed by a misaligned copy whose first
   straddling line is that line on the same slice, with the first return held
   back. Each request must receive exactly its own sectors.

ring_sender_fetches
   The sending slice tracks the straddling line of its strip, and the receiver
   tracks it too for the same request. The test watches the read ports during
   a misaligned copy and fails on any read of a straddling line by the slice
   that sends it.

ring_tall_band and ring_unbanded
   Slice 1, on the first strip, waits to send a record while slice 0's queue
   holds the records of the rows that slice 0 has not walked. Slice 0, two
   rows behind on the second strip (three with ``Q = 2``), waits to send into
   slice 1, whose queue holds records for the third strip. Both order queues
   are empty. The test is a misaligned copy of at least nine strips and more
   than 72 line rows, for example 1024 bytes wide from byte 16 and 320 rows
   high, with one output held off for a while. It must complete.

tracker_stale
   Use 0's return for sector 0 is captured in cycle 3 and marks the sector
   returned at once. In cycle 4 the sequencer reads macro 0 while the write
   lands, and the consumer receives a word that was never written. Either rule
   of the plan prevents this alone, and the model passes with the bit set at
   capture. The test is a point-sampled stream on sector 0 of successive lines
   with entry reuse, so returns arrive back to back on macro 0 while the
   output reads it, with every sector compared with the memory model.

tracker_lost_return
   In cycle 20 the record for line 3 merges while the return of sector 3 of
   line 3 is written. Writing the entry back from the start of the cycle drops
   the returned bit, and the straddling use of line 3 never becomes ready. The
   test is a misaligned copy with repeated lines and short random return
   delays, so that records, lookups and returns meet on one entry. It must
   complete with correct data.

tracker_union_mask
   Use 2 needs sector 1 of line 0 and hits the entry that use 0 holds for
   sector 0. A slot that takes the entry's mask reads sector 0 in cycle 11.
   The test is two requests sharing a line with different sectors, each
   checked for exactly its own sectors.

tracker_merge_room
   The read port is held from cycle 13. In cycle 16 use 8 allocates line 2
   whole and fills the read queue with four reads while the record for line 3
   arrives. In cycle 17 the merge queues a read of sector 2 and the queue
   overflows. The test is a straddling line followed by a whole line, with
   ``rd_ready`` held low for several cycles and the record arriving just after
   the whole line's lookup. Every sector must be read exactly once.

tracker_port
   Use 3 looks up line 1 for sectors 0 and 2 in cycle 6, the cycle in which
   the record for line 1 merges the same sectors, and both queue their reads.
   The test is a straddling line followed by a plain use of the record's
   column, with the record timed to arrive at that lookup, and a check for
   duplicate tags on the read port.

The testbench carries these cases as follows. The first four are directed.
The last three are cycle coincidences that the bench cannot force from the
ports, and the random runs are only expected to reach them, which is not
measured.

=======================  ==================================================
counterexample           testbench
=======================  ==================================================
ring_address             ``sharing``: five identical requests on bytes 16
                         to 95 with slice 1's reads held
ring_sender_fetches      every run: a read of a sector that the slice never
                         emits fails the bench
ring_tall_band,          ``straddle``: a copy 1024 bytes wide from byte 16
ring_unbanded            and 320 rows high with one output held
tracker_stale,           ``sharing``: sector 0 of successive lines, and a
tracker_union_mask       line's four sectors returned back to back
tracker_lost_return,     ``straddle`` and ``random_stall``: misaligned
tracker_merge_room,      copies with repeated lines, random return delays
tracker_port             and a held read port
=======================  ==================================================

Decisions
---------

The plan leaves these points open, and the models settle them as follows. An
RTL that settles one of them differently needs the models run again with its
choice.

- A ``merge_out`` use needs neither an entry nor the update port. It waits
  only for the ring and passes the tracker stage in a cycle where a lookup
  stalls or a merge holds the port.
- A merge waits until the read queue has room for two reads. Without that
  rule the queue overflows (tracker_merge_room). A lookup still needs room for
  four.
- The sequencer finishes at most one slot per cycle, because the tracker takes
  one release per cycle. Its second read may start the next slot but not
  finish it. Lines with one needed sector still leave at one per cycle, the
  rate of the output port.
- Stalls read the registered state. An entry or slot freed in a cycle can be
  used from the next cycle, and the room in the output queue does not count
  the sector that the consumer takes in the same cycle.
- A lookup stalls when no entry is free, even if it would hit, as the plan
  words it.
- A plain slot enters the order queue with its merged flag set, and the head
  slot's mask holds the sectors that are still to be read.
- The ``rd`` register reloads from the read queue in the cycle its read
  transfers. The RTL adds a skid register between the two, which holds at
  most one read and stalls the queue on its registered state, so the reads
  leave in the model's order with one more place in the read queue. The
  model was not run again with that place.
- The returned bit is set with the write, and the sequencer never reads the
  macro being written. Either rule alone prevents stale reads. We keep both,
  since the macro cannot read and write in one cycle anyway.

The specification should also state the deadlock argument above. Bands of at
most 8 line rows are what keeps the ring free of deadlock, and the depth of the
receive queue sets the rate.


What the models leave out
-------------------------

The ring model has no router and no strip queues, so every slice holds its
strips from the start. A full strip queue only delays dealing, and the slice
that holds it is busy with an earlier strip. Each step of the model is atomic,
a sector is outstanding as soon as its entry needs it, and the consumer takes
a whole line use at a time. Lines have one sector per column, because the
record always carries both row halves of one column. The model has two slices
and two requests, and its line addresses always match, so the ``err`` pulse
of a mismatched record is not reached.

The pipeline model has one slice. The strip queue, the iterator and the
address pipeline are replaced by a stream that offers its next use at the
tracker stage in every cycle. Records arrive in order from outside, with no
line address, at any time. The model has three entries and three slots
instead of 64, a read queue of five, nine uses and two records.

Neither model covers error returns, resets, the register port or the rates
under Rates and latency of the Interface specification.


Running the models
------------------

``make model`` runs ``model/murphi/run.sh``, which needs Debian's ``rumur``
package. Each check copies its model to ``build/murphi`` with its constants
set, generates the checker with ``rumur``, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it for at most five minutes. A run that
times out, a design run that finds an error or misses a cover, and a variant
that finds no counterexample all fail. Logs with the traces stay in
``build/murphi``. ``make model CHECKS="ring tracker"`` runs only the named
checks.
