Silica-AGU interface specification
==================================

Silica-AGU turns texel footprints and copy rectangles on block-linear 2-D and
array surfaces into 32-byte sector reads, takes the sectors back in any order,
and returns them in request order. Software describes up to eight surfaces
through the register port. Requests name a surface, a mip level, an array layer
and a rectangle. The router cuts each request into 64-byte strips and deals
them to eight slices, which issue the reads, track the lines and emit the
sectors.

This document gives everything that is seen at the ports and registers of
``agu_top`` and of the hardened slice ``agu_slice``. A testbench and the
reference model in ``model/`` are written from it.


Surfaces and addresses
----------------------

Descriptor fields
~~~~~~~~~~~~~~~~~

=================  ==========================  =======================================
field              range                       meaning
=================  ==========================  =======================================
base               45 bits, 512-byte aligned   byte address of level 0, layer 0
width              1 to 16384                  level-0 width in texels
height             1 to 16384                  level-0 height in rows
texel code ``t``   0 to 4                      bytes per texel is ``2**t``
levels             1 to 15                     mip levels
layers             1 to 2048                   array layers
block code ``b0``  0 to 5                      level-0 block height is ``2**b0`` GOBs
=================  ==========================  =======================================

Block-linear layout
~~~~~~~~~~~~~~~~~~~

A GOB is 64 bytes wide and 8 rows high (512 bytes). Inside a GOB the byte at
byte column ``x`` (0 to 63) and row ``y`` (0 to 7) lies at offset

    ``x[3:0] | y[0] << 4 | x[4] << 5 | y[2:1] << 6 | x[5] << 8``

so a 32-byte sector is 16 bytes by 2 rows, and a 128-byte line is 32 bytes by
4 rows. Sector ``k`` of a line is ``k = {y[1], x[4]}``: sector 0 is the top
left, 1 the top right, 2 the bottom left and 3 the bottom right quarter. A
block is one GOB wide and ``2**b`` GOBs high, and the blocks of a level are
laid out row by row.

Level table
~~~~~~~~~~~

For level ``L`` (0 to levels - 1), with ``ceil`` rounding up:

- rows ``h(L) = max(1, height >> L)``, texels ``w(L) = max(1, width >> L)``
- width in GOBs ``gw(L) = ceil(w(L) * 2**t / 64)``
- height in GOBs ``gh(L) = ceil(h(L) / 8)``
- block code ``b(L) = min(b0, ceil(log2(gh(L))))``, with ``ceil(log2(1)) = 0``
- height in blocks ``hb(L) = ceil(gh(L) / 2**b(L))``
- size ``s(L) = gw(L) * hb(L) * 2**b(L) * 512`` bytes
- offset ``o(0) = 0`` and ``o(L+1) = o(L) + s(L)``

The array stride is the sum of all level sizes rounded up to a multiple of the
descriptor's level-0 block, ``2**b0 * 512`` bytes. The rounding uses ``b0`` as
written, not the shrunk ``b(0)``. For example, a surface 64 bytes wide and 8
rows high with one level, two layers and ``b0 = 5`` has ``b(0) = 0`` and
``s(0) = 512``, and its stride is 16384 bytes, so layer 1 starts at
``base + 16384``.

Sector address
~~~~~~~~~~~~~~

Byte column ``xb`` (texel column times ``2**t``) and row ``y`` of level ``L``
and layer ``a`` lie at byte address

    ``B = base + a * stride + o(L)``
    ``+ ((y >> (3 + b(L))) * gw(L) + (xb >> 6)) * 2**b(L) * 512``
    ``+ ((y >> 3) & (2**b(L) - 1)) * 512``
    ``+ swizzle(xb & 63, y & 7)``

taken modulo 2**45. The sector address is ``B >> 5`` (40 bits), and the line
address is ``B >> 7`` (38 bits).


Requests
--------

``req_data`` fields:

==========  =========  ====================================================
bits        field      meaning
==========  =========  ====================================================
2:0         desc       descriptor index
6:3         level      mip level
17:7        layer      array layer
18          kind       0 footprint, 1 copy
32:19       x          first texel column
46:33       y          first row
60:47       wm1        width in texels minus 1
74:61       hm1        height in rows minus 1
==========  =========  ====================================================

The rectangle covers columns ``x`` to ``x + wm1`` and rows ``y`` to
``y + hm1`` of level ``level``.

A request is rejected, produces no sectors and sets ``STATUS.request_error``
when its descriptor is not committed, when ``level >= levels`` or
``layer >= layers``, when a copy's rectangle does not lie wholly inside the
level (``x + wm1 >= w(L)`` or ``y + hm1 >= h(L)``), or when a footprint's
rectangle lies wholly outside it (``x >= w(L)`` or ``y >= h(L)``). A footprint
that lies partly outside is clipped to the level, as sampling clamps at an
edge: its last column becomes ``min(x + wm1, w(L) - 1)`` and its last row
``min(y + hm1, h(L) - 1)``. A rejected request deals no strip.

Sector columns
~~~~~~~~~~~~~~

The router works in 16-byte sector columns. The first column is
``c0 = (x * 2**t) >> 4`` and the last ``c1 = ((x_last + 1) * 2**t - 1) >> 4``,
where ``x_last`` is the last texel column after clipping. The first row is
``y0 = y`` and the last ``y1`` (after clipping). A line spans sector columns
``2m`` and ``2m + 1`` and rows ``4r`` to ``4r + 3`` (line column ``m``, line
row ``r``).

Bands and strips
~~~~~~~~~~~~~~~~

The rectangle is cut into bands of at most 8 line rows. Band ``i`` holds line
rows ``(y0 >> 2) + 8i`` to ``(y0 >> 2) + 8i + 7``, clipped to the rectangle,
so its rows are ``max(y0, 4 * ((y0 >> 2) + 8i))`` to
``min(y1, 4 * ((y0 >> 2) + 8i) + 31)``. Each band is cut into strips of four
sector columns, starting at ``c0``: strip ``j`` holds columns ``c0 + 4j`` to
``min(c1, c0 + 4j + 3)``. Every band has the same number of strips,
``ns = ((c1 - c0) >> 2) + 1``.

Strips are dealt in order, bands top to bottom and each band's strips left to
right, to slice ``(n mod 8)`` where ``n`` counts every strip dealt since the
last core reset. The first strip after a reset goes to slice 0, and the first
strip of a request goes to the slice after the one that took the previous
strip. A strip carries no request number. The consumer keeps the same count to
know which output carries which part of a request.

Straddling lines
~~~~~~~~~~~~~~~~

When ``c0`` is odd, the strip edges fall in the middle of lines. The last line
of strip ``j`` (columns ``c0 + 4j + 3`` and ``c0 + 4j + 4``) then straddles
strips ``j`` and ``j + 1`` of the same band, for every ``j < ns - 1``. The
slice that owns strip ``j + 1`` fetches and emits the whole line, with the
sectors that both strips need. The slice that owns strip ``j`` neither reads
nor emits it, and passes the sectors that strip ``j`` needs over the ring
link. Because consecutive strips go to consecutive slices, this is always the
next slice in the ring.

Sectors of a request
~~~~~~~~~~~~~~~~~~~~

A sector ``k`` of line (``r``, ``m``) is needed when one of its two rows
(``4r + 2k[1]`` and ``4r + 2k[1] + 1``) lies in ``y0`` to ``y1`` and its
column ``2m + k[0]`` lies in ``c0`` to ``c1``. Each needed sector is emitted
exactly once for the request, by the slice that owns the line as above.

Emission order
~~~~~~~~~~~~~~

Each slice emits in the order of its strips. Inside a strip it emits line
rows top to bottom, the lines of a row left to right, and each line's needed
sectors in ascending ``k``. A straddling line is emitted at its place as the
first line of strip ``j + 1``, with the sectors of both strips in ascending
``k``. ``sec_data`` is the 256-bit sector as the memory returned it.


Register port
-------------

The register port runs on ``cfg_clk``. An access starts when ``reg_req`` is
high and the port is idle, and ends with ``reg_ack`` high for exactly one
cycle. The host holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
until that cycle, and ``reg_rdata`` is valid in it (zero after a write). The
host may raise ``reg_req`` again in the next cycle, or keep it high there for
its next access. The port copies the access into the ``clk`` domain, where the
registers are, and the acknowledge comes back across the crossing, so an
access takes about 6 to 8 ``cfg_clk`` cycles at 200 MHz, and a commit longer.

======  ==========  =======  ====================================================
addr    name        access   fields
======  ==========  =======  ====================================================
0       BASE_LO     RW       31:9 base[31:9]; 8:0 read as 0
1       BASE_HI     RW       12:0 base[44:32]
2       EXTENT      RW       13:0 width - 1; 29:16 height - 1
3       FORMAT      RW       2:0 texel code; 7:4 levels; 10:8 block code;
                             26:16 layers - 1
4       COMMIT      W        2:0 descriptor index; reads as 0
5       STATUS      R, W1C   7:0 slice_error; 8 request_error; 9 commit_error;
                             23:16 committed (read only)
6       ERROR_INFO  R        18:0 the first rejected request's ``req_data[18:0]``;
                             21:19 cause; writes ignored (release 1.3)
7 - 15  reserved    R        read as 0, writes ignored
======  ==========  =======  ====================================================

Registers 0 to 3 are one staging descriptor, and bits outside the listed
fields read as 0. A write to COMMIT copies the staging descriptor into
descriptor ``desc`` and builds its level table. The staging descriptor itself
is unchanged, so software can commit it several times.

Commit
~~~~~~

When the core takes a COMMIT write it drives ``req_ready`` low from the next
cycle, lets the requests already taken finish their level-table lookup, copies
the staging descriptor, walks the levels, raises ``req_ready`` again and only
then acknowledges the access. A request taken before the commit uses the old
descriptor, and one taken after it the new one. ``req_ready`` is low for at most
40 ``clk`` cycles per commit. A commit never waits for traffic to stop.

A commit whose staging descriptor has a texel code above 4, a block code above
5 or zero levels holds ``req_ready`` like any commit, sets
``STATUS.commit_error`` and leaves that descriptor uncommitted, even when it
held a committed surface before. Writing the
fields of the staging descriptor never changes a committed descriptor.

Status
~~~~~~

``slice_error[s]`` is set when slice ``s`` takes a return with its error bit
set, or a ring record whose line address does not match the line it belongs to.
It is set at the second ``clk`` edge after the edge of the return's transfer.
``request_error`` is set by a rejected request. The error bits are cleared by
writing 1 to them, and by a core reset. ``committed[d]`` is 1 while descriptor
``d`` holds a committed surface.

First rejected request
~~~~~~~~~~~~~~~~~~~~~~

ERROR_INFO (address 6) tells software which request set
``STATUS.request_error`` and why, so that a driver need not replay its queue
to find it. It was added in release 1.3. In release 1.2 address 6 is
reserved and reads as 0.

=======  =======  ==============================================================
bits     field    meaning
=======  =======  ==============================================================
18:0     request  ``req_data[18:0]`` of the rejected request: desc, level, layer
                  and kind, exactly as the request carried them
21:19    cause    1 descriptor not committed, 2 ``level >= levels``,
                  3 ``layer >= layers``, 4 a copy not wholly inside the level,
                  5 a footprint wholly outside the level; 0 while nothing is held
31:22             read as 0
=======  =======  ==============================================================

The causes are the rejection rules under Requests. Where several hold, the
lowest code is given, because the level and layer checks of a descriptor that
is not committed compare against a table that means nothing. For example, a
copy that names an uncommitted descriptor, level 9 of a 4-level surface and
layer 0 of 1 reads cause 1. A footprint that lies only partly outside the
level is clipped and is not rejected, so it is never captured.

A request's checks are registered at the second ``clk`` edge after the edge
of its transfer. A rejected request sets ``request_error`` at the third, and
is captured into ERROR_INFO at that same edge if ``request_error`` was clear
before it or is cleared at it. The register then holds the request, whatever
later requests are rejected, until software clears ``request_error``. Writing 1 to
``STATUS[8]`` clears the bit and ERROR_INFO together, at the edge at which
the core performs the write. Writing 0 there leaves both. ERROR_INFO
therefore reads as 0 exactly while ``request_error`` is clear, and a non-zero
cause always comes with the request bits of the same request.

These cases meet on the register:

- A rejection captured at the edge of the clearing write wins over the
  clear. ``request_error`` stays set, as it did in release 1.2, and
  ERROR_INFO holds the new request. A rejection captured one edge earlier is
  taken, if nothing was held, and then cleared with the bit.
- Of rejections in consecutive cycles, the first one after
  ``request_error`` was last clear is held. The others leave
  ``request_error`` set and change nothing, except that a rejection
  captured at the edge of a clearing write replaces the record, as above.
- A read of ERROR_INFO returns the register as it stood at the edge at which
  the core performs the read. A capture at that edge is not in the read and
  is seen by the next one. A read that overlaps a rejection therefore returns
  either the old contents (0, if nothing was held) or the whole new record,
  never a mix of two requests. Which of the two it returns is free, since the
  host does not see the ``clk`` cycle of its access.
- Seen from the host, the core performs an access at one ``clk`` edge
  after the ``cfg_clk`` edge at which the port takes ``reg_req`` and before
  the ``cfg_clk`` edge that raises ``reg_ack``. A rejection captured before
  that window of a clearing write is cleared with the bit, and one captured
  after it is held. One captured inside the window leaves either both clear
  or ``request_error`` set with ERROR_INFO holding that request, never the
  bit without its record, and which of the two is free.
- A commit leaves ERROR_INFO as it is, also when the held request named the
  descriptor being committed. A request rejected as uncommitted and then
  committed still reads cause 1.
- A core reset clears ERROR_INFO with the status bits. A rejection whose
  capture edge comes after ``rst_n`` falls is lost with the rest of the
  traffic. After the reset the register reads 0 until a request is
  rejected, and a request taken in the first cycle after the reset ends is
  rejected as uncommitted, so ERROR_INFO then holds it with cause 1. A read
  requested in the first ``cfg_clk`` cycle after the reset ends is performed
  once the core takes it, and returns the register as it stands then. A
  clearing write that the core had not finished when the reset asserted is
  performed again after the reset (Core reset), so it clears what was
  captured in the meantime.
- A ``cfg_clk`` reset alone leaves ERROR_INFO as it is. A read requested in
  the first cycle after that reset ends returns the held record, unless the
  core had taken a clearing write before the reset. The core finishes that
  write, without ``reg_ack``, and the read then returns 0.
- Writes to address 6 are ignored and return 0, as for any write.

ERROR_INFO's flops, and the router's copies of a request's bits 18:0 and
its separate checks, are scan flops in the top's ``clk`` chains. A shift
replaces their contents, as it does every register's, so a register port
reset and a core reset must follow a shift before the unit is used, with
the core reset ending no earlier than the register port reset. A core reset
alone would let the port perform the access that the shift left in its
flops. The reset clears ERROR_INFO. The
router's copies keep no reset, because they are read only while their
stage's valid bit, which the reset clears, is set.


Memory reads and returns
------------------------

Each slice has its own read and return ports. ``rdN_data`` is
``{tag[7:0], sector_address[39:0]}`` and ``retN_data`` is
``{error, tag[7:0], data[255:0]}``. The memory system answers each read with
exactly one return on the same slice's return port, carrying the read's tag,
in any order and after any delay. The tag is ``{entry[5:0], k[1:0]}``, where
``entry`` is the slice's line entry and ``k`` the sector in the line.

A slice reads every needed sector of a line once while the line is tracked.
A line stays tracked from its first use until the last sector of its last use
in the slice has been read out of its macro, and a later use of a line that is
still tracked shares it without a second read. A sector is read out of its
macro at most eight sectors before it is emitted. A tag is never reused before
its return. Which entry a line gets is free.

``retN_ready`` is high except while the slice is in reset, so returns are never
held. A return with its error bit set is written and emitted like any other,
and sets ``STATUS.slice_error[N]``. A read issued before the last core reset
must not be answered after it. The core reset of the cluster clears the memory
system's returns to this unit.


Handshakes
----------

All of ``req``, ``rdN``, ``retN``, ``secN``, and inside the top ``strip`` and
``ring``, are valid/ready interfaces on ``clk``: a transfer happens in a cycle
where both are high, and a source that raises valid keeps it and its data until
the transfer. Every valid and ready output of a level is low while that level's
``clk`` reset is asserted, from the cycle in which ``rst_n`` falls.


Resets
------

``rst_n`` resets the ``clk`` domain of both levels and ``cfg_rst_n`` the
``cfg_clk`` domain. Each is asserted asynchronously and released on the second
rising edge of its clock. Each may be asserted alone.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the staging and active descriptors (all uncommitted), the
level tables, the status bits, the dealing count, and every request, strip,
record, tracked line and sector in flight. Sectors in flight are lost, and
reads issued before it are forgotten. While it is asserted ``req_ready``,
every ``rdN_valid``, ``secN_valid`` and ``retN_ready`` is low. A request in
the first cycle after the reset ends is taken if ``req_ready`` is high. It is
rejected, because no descriptor is committed then.

A register access still gets exactly one ``reg_ack``. Whether it takes effect
depends on how far the core had come with it when ``rst_n`` fell:

- An access that the core had not finished is performed from its start after
  the reset ends, with the staging descriptor as the reset left it (zero). A
  commit interrupted so is therefore repeated on a zero descriptor, sets
  ``commit_error`` and leaves that descriptor uncommitted.
- An access that the core had finished two ``cfg_clk`` periods or more
  before ``rst_n`` fell is acknowledged, and its effect is cleared by the
  reset. It is not performed again, and a read returns the value it read
  before the reset.
- An access finished less than two ``cfg_clk`` periods before ``rst_n`` fell
  takes either outcome.

Seen from the host, a read or a write is performed again if ``rst_n`` falls
before the fourth ``clk`` rising edge after the ``cfg_clk`` edge at which the
port takes ``reg_req``, and is not if ``rst_n`` falls two ``cfg_clk`` periods
or more after the fifth. A commit is finished in the cycle in which
``req_ready`` rises at the end of its walk. It is run again if ``rst_n``
falls before that cycle, and is not if ``rst_n`` falls two ``cfg_clk``
periods or more after it. These hold also when one core reset follows
another closely.

After a core reset the core takes no access until it has seen the port's
request low, and the port lowers the request of an access that it still
owes and raises it again. An access requested while the core is in reset,
or in the first ``cfg_clk`` cycle after it ends, therefore waits and is
performed once, at any ratio of the two clocks.

Register port reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``cfg_clk`` alone abandons the register port's handshake.
``reg_ack`` is low while it is asserted. An access that the core has already
taken is finished by the core and its result stays (a commit completes), but
it is not acknowledged. One that the core has not yet taken is dropped, so an
access that the reset interrupts may or may not take effect. After the reset the port takes a new access only once
the core shows that it has finished the old one, so ``reg_ack`` always belongs
to the access that was requested. An access requested in the first cycle after
the reset ends is delayed, never lost. Requests, reads, returns and sectors are
not affected.


Ordering where requests meet
----------------------------

==============================================  ========================================================
case                                            outcome
==============================================  ========================================================
two uses of one line in one slice               the second shares the tracked line; each use emits only
                                                its own sectors, in its own place in the order
a use of a line whose entry was just freed      a new entry, and the line is read again
a ring record and a return to one line,         both take effect; the update is one cycle, so neither is
same cycle                                      lost
two returns to one line in consecutive cycles   both are written and both are seen by the emitter
a return and a sector output read on one macro  the return's write goes first; the output reads the macro
in one cycle                                    in a later cycle and never sees old data
a ring record for a line used earlier in the    records pair with straddling lines strictly in order,
receiving slice                                 never by address alone
a commit and a request naming its descriptor    a request taken before the commit uses the old surface,
                                                after it the new one; none is taken in between
a write to the staging descriptor and a         requests use the committed descriptor, unchanged
request naming the same index
two register accesses                           performed one after the other, in order
a core reset and a register access              as stated under Core reset
a cfg reset and an access in the core           the access completes in the core, without reg_ack
a rejection and the write that clears           the rejection wins: request_error stays set and
request_error, same edge                        ERROR_INFO holds the new request
rejections in consecutive cycles                the first is held in ERROR_INFO, the others only keep
                                                request_error set
a rejection and a read of ERROR_INFO            the read returns the register as it stood before the
                                                capture edge or the whole new record; which is free
a commit and a held ERROR_INFO                  the record stays, also for a request that named the
                                                committed descriptor
==============================================  ========================================================

The order of reads on one slice's read port is free. The sector output order
is as stated under Emission order.


Rates and latency
-----------------

``TRACKED_LINES`` (48 to 60, built 58) is the round-trip figure of the
tracker. The tracker holds ``TRACKED_LINES + 4`` line entries, at most the 64
words of each macro, so 60 is the largest value. The four extra entries cover
the slice's own cycles between a line's allocation and the end of its
emission. 58 is the value whose synthesized slice comes nearest the estimate
of 24,000 cells.

- A slice emits at least 990 sectors per 1000 cycles on lines whose four
  sectors are all needed, with every output ready, while the memory round trip
  (from a read's transfer to its return's transfer) stays under
  ``4 * TRACKED_LINES`` cycles.
- When a stream uses only two macros (a level one row high, or a column 16 bytes
  wide), each of those macros is written and read on every other sector. A
  slice then emits at least 750 sectors per 1000 cycles while the memory round
  trip stays under ``2 * TRACKED_LINES`` cycles. Such lines carry two sectors
  each, so the entries, not the macros, bound the rate at longer round trips
  R, to about ``2 * (TRACKED_LINES + 4) / (R + 10)`` sectors per cycle. On a
  level one row high the router bounds it first. It deals one strip per cycle,
  and such a strip holds four sectors, so each of the eight slices gets at
  most 500 sectors per 1000 cycles.
- The router takes one request per cycle while each request is one strip and
  the slices accept every strip. From an idle unit, 64 such requests offered
  back to back are all taken within 72 cycles.
- From an idle unit, the first read of a request is on the read port at most
  12 cycles after the request's transfer, counted from the clock edge of the
  transfer to the edge that raises ``rdN_valid``.


Slice ports
-----------

The slice is hardened once and placed eight times. Its ports are those of
``agu_slice``: ``clk``, ``rst_n``, ``strip_*``, ``ring_in_*``, ``ring_out_*``,
``rd_*``, ``ret_*``, ``sec_*``, ``err`` and ``scan_*``. Slice ``s``'s
``ring_out`` drives slice ``(s + 1) mod 8``'s ``ring_in``. The ``rd``, ``ret``
and ``sec`` ports of slice ``N`` are the top's ``rdN``, ``retN`` and ``secN``.
``err`` pulses once for each error return or mismatched ring record. Pulses
that meet wait in a count of at most three, so a long run of meetings gives
fewer pulses than events, but never none.

Strip word (``strip_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============  ==============================================
bits       field            meaning
=========  ===============  ==============================================
35:0       level_base       ``(base + layer * stride + o(L)) >> 9``
48:36      gob_width        ``gw(L)``, 1 to 4096
51:49      block_code       ``b(L)``
65:52      first_column     first sector column of the strip
79:66      last_column      last sector column of the strip
93:80      first_row        first row of the band
107:94     last_row         last row of the band
108        merge_in         the strip's first line straddles from the
                            previous strip (``c0`` odd and ``j > 0``)
109        merge_out        the strip's last line straddles into the next
                            strip (``c0`` odd and ``j < ns - 1``)
139:110    reserved         0
=========  ===============  ==============================================

Ring record (``ring_*_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===============  ==============================================
bits       field            meaning
=========  ===============  ==============================================
3:0        sectors          the sectors of the line that the sending strip
                            needs (only ``k`` = 0 and 2 can be set)
41:4       line_address     ``B >> 7`` of the straddling line
71:42      reserved         0
=========  ===============  ==============================================

A slice sends one record for each line row of a strip with ``merge_out``, in
its walking order. The receiving slice pairs each record with its own
straddling lines (first lines of strips with ``merge_in``) strictly in order.
The receive queue holds 8 records, one band's records for one strip, so a
sender waits only on a receiver that is working on an earlier strip. A record
whose line address differs from the paired line's is still merged by position,
and pulses ``err``.
