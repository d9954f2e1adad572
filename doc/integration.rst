Integration notes
=================

This note is for the team that places Silica-AGU in a cluster. The function
and the ports are in the Interface specification, and the outline, clocking
and power in the design plan.

Where the figures come from
---------------------------

Every layout figure below is from the release 1.2 run of ``runs/``: slice
run 20 and top run 26 with the ECO's port buffers, built by the flow of
release 1.2 and signed off whole in one ``make signoff`` run. Release 1.4
hands off the top after two ECOs (``agu_top_eco2``), which keeps release
1.2's slices, pins, outline, placement, grid and clock tree. The ECOs' own
figures, in the sections on the first rejected request and the register
port, are from the release 1.3 and 1.4 runs, and the clock, power and port
figures below hold for the handed-off top as they stand: its taps move by
0.3 ps at most and its power by 0.1 mW. Each table names its source, so
that the figures can be replaced from the next run's files:

- tap report: ``build/agu_top/finish_taps.txt``
- flat timing: ``build/agu_top/flat/<mode>_<corner>.txt`` and
  ``<mode>_<corner>_worst.rpt`` (``make flat-timing``, also in the hand-off
  folder)
- sign-off: ``build/signoff/agu_top/report.json`` and
  ``build/signoff/agu_slice/report.json``
- bump plan: ``build/agu_top/bumps_VDD.csv`` and ``bumps_VSS.csv``, written
  by ``flow/top/pdn.tcl``

Every delay of the port budgets is from ``constraints/agu_top.sdc`` and
``constraints/agu_slice.sdc`` of release 1.2, which are those of release
1.0.

What the cluster must provide
-----------------------------

- ``clk`` at the northeast corner pin, 1.1 GHz, and ``cfg_clk`` on the west
  edge, 200 MHz at most, with no phase relation between them. ``cfg_clk``
  may stop while no register access is pending.
- ``rst_n`` as the cluster's reset. It must also clear the memory system's
  returns to this unit, because a slice forgets every read outstanding at a
  core reset and has no way to tell a late return from a new one. A return
  for a read issued before the last core reset is a protocol error.
- ``cfg_rst_n`` may be asserted alone at any time. It abandons the register
  port's handshake and nothing else.
- Memory ports that answer every read exactly once, on the same slice's
  return port, with the read's tag. ``retN_ready`` is low only in reset, so
  the memory never needs to hold a return.
- A consumer on each ``secN`` port that knows the dealing rule: strips go to
  slices 0 to 7 in turn from the last core reset, so the consumer can tell
  which output carries which part of a request.

First rejected request (release 1.3)
-------------------------------------

Release 1.3 adds ERROR_INFO at register address 6 (Interface
specification, First rejected request). A driver that sees
``STATUS.request_error`` reads ERROR_INFO to learn the first rejected
request's descriptor, level, layer and kind, and the cause (1 descriptor not
committed, 2 level, 3 layer, 4 copy not inside the level, 5 footprint
outside it), and then writes 1 to ``STATUS[8]``, which clears both.
ERROR_INFO holds the first rejection after each clear. A rejection between
the read and the clear is lost with the clear. In release 1.2 address 6
reads as 0, so a driver can tell the releases apart by a rejected request.

The change is an ECO of the top alone. The slices, their views and the
top's ports, pins, outline and clock taps are those of release 1.2, and the
top's new logic sits in the spine at the west end, beside the register
port. On its sign-off (release 1.3 run) setup is met by 31.4 ps at SS and
hold by 10.9 ps at FF; ERROR_INFO's own registers keep 145.2 ps of setup at
SS and 23.3 ps of hold at FF.

.. image:: images/agu_top_eco1_west.png
   :width: 600
   :alt: the west end of the spine with the ECO's 199 added cells marked

Register port after a core reset (release 1.4)
----------------------------------------------

Release 1.4 changes how the register port behaves when ``rst_n`` comes
alone during a register access (Interface specification, Core reset).
Every access gets exactly one ``reg_ack``. An access that the core had
finished two ``cfg_clk`` periods or more before ``rst_n`` fell is
acknowledged with its effect cleared, and one that it had not finished is
performed once after the reset, at any ``cfg_clk`` rate. A host may keep
``reg_req`` high from the acknowledge cycle into its next access. In
releases 1.2 and 1.3 a host that held ``reg_req`` through the acknowledge
cycle could see a second ``reg_ack`` after a core reset, answering its next
access, and below about 200 MHz a finished commit could run a second time.

The change is a second ECO of the top alone, on release 1.3's top. The
slices, the top's ports, pins, outline, clock taps and all but 47 of its
cells are release 1.3's, and the new cells sit at the west end of the
spine beside the register port. The views of the hand-off come from this
top (``agu_top_eco2``).

.. image:: images/agu_top_eco2_west.png
   :width: 600
   :alt: the west end of the spine with ECO 2's 47 added cells marked

Clock
-----

``clk`` has one pin, on M7 on the north edge at x = 634.064 um, 1 um from
the northeast corner. Feed it from the cluster's clock spine at that
corner: the block's own H-tree (M6 and M7) takes it from the pin down the
12 um east margin to the spine, west to the centre and through three
balanced levels to twelve taps, one at each slice's clock pin and four for
the top's own trees. ``clk`` runs at 909 ps in mode ``func`` and at 10 ns in
mode ``shift``. ``cfg_clk`` enters on the west edge (M4, y = 172.572 um),
at 5 ns in ``func`` and 10 ns in ``shift``, and clocks only the register
port's 80 ``cfg_clk`` registers.

What the cluster sees of ``clk`` behind the pin (release 1.2 run), read on
sign-off's SPEF of both levels unless the row says otherwise:

=========================================  ============  ============  ==========================
figure                                     SS            FF            source
=========================================  ============  ============  ==========================
pin to the 12 taps, derated                349.3-354.8   242.7-247.5   flat timing
pin to the 12 taps, derated, on the        336.6-339.1   231.3-233.6   tap report (limit 350 SS)
flow's extraction
spread of the taps, derated                5.5           4.8           flat timing (limit 20)
mean arrival at the top's registers        525.5         347.4         sign-off (TT: 412.3)
mean arrival at a slice's registers,       203.3         123.4         sign-off of the slice
from the slice's clock pin                                             (TT: 151.9)
insertion, pin to the latest sink          554.1         370.6         flat timing (limit 600 SS)
skew over all sinks                        58.9          39.0          flat timing (limit 100 SS)
insertion and skew with the 5% derates     581.8, 111.4  389.2, 74.1   flat timing
mean arrival of ``cfg_clk`` at its         89.4          55.2          sign-off (TT: 67.3)
registers
=========================================  ============  ============  ==========================

All in ps. The sinks are the clock pins of every register and SRAM of both
levels, 66,217 of them; a clock gate's pin is inside the tree. The latest
sink is a slice's register and the earliest a slice's SRAM, 58.9 ps apart
at SS. Every port budget counts from the mean arrival at the top's
registers (525.5 ps at SS): the budgets assume that the cluster's
registers on the other side see the edge at that time. A cluster register
clocked earlier than that gains setup time on the block's inputs and loses
as much on its outputs, and the other way round for hold.

Resets
------

Both resets are asynchronous. Each is taken by a two-flop reset
synchronizer of its own clock (``rst_n`` at the top and again in each
slice), so it is released on the second rising edge of its clock. Each may
be asserted alone, in any order and at any time. While ``scan_en`` is high
the synchronizers' bypass passes the pins straight on, so hold both resets
high while shifting.

``rst_n`` (core reset, ``clk`` domain of both levels)
   Clears the descriptors (all uncommitted), the level tables, the status
   bits, the dealing count, and every request, strip, record, tracked line
   and sector in flight. Sectors in flight are lost and reads issued before
   it are forgotten, so the cluster's core reset must also clear the memory
   system's returns to this unit. While it is asserted ``req_ready``, every
   ``rdN_valid``, ``secN_valid`` and ``retN_ready`` is low, from the cycle
   in which ``rst_n`` falls. Every register access gets one ``reg_ack``. One
   that the core had not finished is performed again after the reset, on
   the zeroed staging descriptor (a commit whose ``req_ready`` had not come
   back sets ``commit_error``). One that it had finished two ``cfg_clk``
   periods or more before the reset is acknowledged with its effect
   cleared, and is not performed again. After the reset the core takes a
   register access only once it has seen the port's request low, so this
   holds at any ``cfg_clk`` rate. The first request after a reset is
   rejected, as no descriptor is committed.
   The pin's wire is bounded, not timed, with no hold check: two ``clk``
   periods from the top's pin (1818 ps in ``func``), one for the wire to
   the farthest slice and one that each slice bounds from its own pin.

``cfg_rst_n`` (register port, ``cfg_clk`` domain)
   Abandons the register port's handshake and nothing else: requests,
   reads, returns and sectors go on. ``reg_ack`` is low while it is
   asserted. An access that the core has already taken is finished and
   keeps its effect (a commit completes), but is not acknowledged; the port
   takes a new access only once the core shows the old one finished, and a
   request in the first cycle after the reset is delayed, never lost. Its
   wire is bounded to one ``cfg_clk`` period (5000 ps in ``func``), with no
   hold check.

Memory system
-------------

- Every read on ``rdN`` (``rdN_data`` = ``{tag[7:0], sector_address[39:0]}``)
  gets exactly one return on ``retN`` of the same slice, with the read's
  tag, in any order and after any delay. A tag is never reused before its
  return.
- ``retN_ready`` is low only while the slice is in reset; outside reset a
  return is always taken in the cycle it is offered.
- ``rst_n`` clears the returns: a read issued before the last core reset
  must not be answered after it.
- A return with its error bit set (``retN_data[264]`` of
  ``{error, tag[7:0], data[255:0]}``) is written and emitted like any
  other, and sets ``STATUS.slice_error[N]`` through a pulse on the slice's
  ``err``.

Pin map
-------

From the finished top's DEF (``build/agu_top/final.def``). The die is
635.04 x 339.12 um; slices 0 to 3 stand west to east in the north row
(y = 184.704 to 333.744 um) and slices 4 to 7 east to west in the south row
(y = 5.400 to 154.440 um). Each read, return and output pin lies on the die
edge over the matching pin of its slice, on M5. x ranges are the pin
centres, in um, with the groups in the order they run from west to east.

=====  =====  ===================================  ================
edge   slice  port groups, west to east            x range (um)
=====  =====  ===================================  ================
north  0      ``ret0_*``, ``rd0_*``, ``sec0_*``    46.140-114.012
north  1      ``ret1_*``, ``rd1_*``, ``sec1_*``    202.332-270.204
north  2      ``ret2_*``, ``rd2_*``, ``sec2_*``    358.476-426.348
north  3      ``ret3_*``, ``rd3_*``, ``sec3_*``    514.668-582.540
north  top    ``clk`` (M7)                         634.064
south  7      ``sec7_*``, ``rd7_*``, ``ret7_*``    46.284-114.156
south  6      ``sec6_*``, ``rd6_*``, ``ret6_*``    202.428-270.300
south  5      ``sec5_*``, ``rd5_*``, ``ret5_*``    358.620-426.492
south  4      ``sec4_*``, ``rd4_*``, ``ret4_*``    514.764-582.636
west   top    ``req_*``, ``reg_*``, ``cfg_clk``,   x = 0,
              ``rst_n``, ``cfg_rst_n``,            y 165.456-173.648
              ``scan_*`` (M4 and M6 in turn)
east   top    none
=====  =====  ===================================  ================

Within a slice's field, on the north edge: ``retN_*`` (267 pins) from the
west end, then ``rdN_*`` (50, about 6 um) and ``secN_*`` (258, about 30 um)
at the east end; the south edge runs the other way round, as its slices
are turned by 180 degrees. The 172 west-edge pins run from ``req_*`` in the
south through ``reg_*`` to the resets, ``cfg_clk`` and ``scan_*`` in the
north, in the spine's span.

Routing layers
--------------

======  =====================================================================
layers  use
======  =====================================================================
M1-M5   the slices: signals on M2 to M5, M1 and M2 rails, M5 supply
        straps
M1-M7   the top: spine logic and port buffers on M2 to M5, strip buses on
        M6 over the slices, the H-tree on M6 and M7, supply straps on M5
        to M7
M8, M9  the top's power mesh only; no signal of the block above M7
======  =====================================================================

Nothing is left to the cluster over the die: the block's LEF obstructs M1
to M9 over the whole outline. M8 and M9 carry only the power straps (about
13% of each), so tracks between them could take the cluster's wires over
the block, but only from a LEF with its obstructions cut to the straps,
which the flow does not write. The cluster routes around the die and lands
on the pins above: M5 on the north and south edges, M4 and M6 on the west
edge, M7 for ``clk``.

Supplies and bumps
------------------

The supply pins are the M9 straps of the top's LEF, 1.6 um wide over the
full height: VDD at x = 6.8 + 50k and 13.2 + 50k um (k = 0 to 12, 26
straps), VSS at x = 31.8 + 50k and 38.2 + 50k um (k = 0 to 11, 24 straps).
The power grid (``flow/top/pdn.tcl``) plans 16 um bumps on a 50 um grid for
each rail, each over two straps of its rail, in seven rows at
y = 19.572 + 50j um (j = 0 to 6; the row at y = 169.572 um runs along the
spine's middle): VDD at x = 10 + 50k (k = 0 to 12), VSS 25 um east of them
at x = 35 + 50k (k = 0 to 11), 91 VDD and 84 VSS bumps. A VSS column at
x = 635 um would stand half off the die, so there is none. Sign-off's drop
check is fed at ten points on each of the two straps under every bump,
which the power grid's stage writes for the sign-off configuration.

Over each row of slices the top has two more M8 pairs between each two of
its M8 pairs (one pair every 8.3 um from the slices' south to their north
edge), joined to the M7 straps below and the M9 straps above. They carry
no pins. The grid stage draws them with the rest of the grid.

Each rail carries the whole block's current. Sign-off puts the power at
320.7 mW at SS (workload, ``func``), of which 315.6 mW are the eight slices
at the 39.45 mW of the slice's own run, 32.6 mW of each in its macros:

=====  =========================  ======================
rail   current at SS (0.63 V)     per bump
=====  =========================  ======================
VDD    509 mA in                  5.6 mA (91 bumps)
VSS    509 mA out                 6.1 mA (84 bumps)
=====  =========================  ======================

The static drop may reach 3% of the supply on each rail at SS, with 0.3%
of it inside a slice and 2.7% at the top (design plan, Power). Sign-off
reads:

=====  ===========  ===========  ===========
rail   slice        top          stacked
=====  ===========  ===========  ===========
VDD    0.19%        1.78%        1.97%
VSS    0.19%        1.91%        2.10%
=====  ===========  ===========  ===========

The top's worst points are the slices' own supply nodes (11.2 mV at
``u_slice1`` on VDD, 12.1 mV at ``u_slice3`` on VSS). A cluster grid that
feeds the bumps with a drop of its own adds it to these figures.

Keep-outs
---------

- The whole die, 635.04 x 339.12 um, on M1 to M9: no cluster cells and no
  cluster wires over it (see Routing layers).
- The pin fields above: leave room outside the north and south edges for
  the M5 fan-out of about 575 pins over 68 um at each slice, and outside
  the west edge for the 172 pins in 8.2 um of the spine's span.
- The clock's approach to the northeast corner on M7.

Port timing
-----------

Every port delay counts from the mean clock arrival at the registers of
the level, not from the clock pin: the constraints name the register
nearest that mean (``at_mean_arrival``), and the hand-off SDC names it as
``-reference_pin``. The registers are:

- top, ``clk`` ports: the top's own ``clk`` registers (the slices, read
  by their Liberty, are not among them), 525.5 ps after the pin at SS;
- top, ``cfg_clk`` ports: the register port's ``cfg_clk`` registers,
  89.4 ps at SS;
- slice: the slice's own registers, 203.3 ps after its clock pin at SS.

Each input is driven by a ``BUFx4_ASAP7_75t_R`` (pin Y) of the kit, the
clocks too, and each output is loaded with 4 fF (the next ``BUFx4``'s input,
0.5 fF, and about 20 um of wire at 0.17 fF/um). Clock uncertainty is 27 ps
for setup and 10 ps for hold, the derates 5% early and late on cells and
nets, and 10% on the SRAM. Every minimum delay is 0 except at the slice's
inputs, which have -26 ps. The ``shift`` mode runs both clocks at 10 ns and
keeps the ``func`` budgets, except the ones given as a share of a period.

Top (``constraints/agu_top.sdc``), in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func max
     - func min
     - shift max
     - shift min
     - note
   * - ``req_valid``, ``req_data[74:0]``
     - in
     - clk
     - 365
     - 0
     - 365
     - 0
     -
   * - ``req_ready``
     - out
     - clk
     - 365
     - 0
     - 365
     - 0
     -
   * - ``rdN_ready``, ``retN_valid``, ``retN_data[264:0]``
     - in
     - clk
     - 455
     - 0
     - 455
     - 0
     - ``rdN_ready``: hold open at FF, below
   * - ``rdN_valid``, ``rdN_data[47:0]``, ``retN_ready``
     - out
     - clk
     - 455
     - 0
     - 455
     - 0
     -
   * - ``secN_ready``
     - in
     - clk
     - 365
     - 0
     - 365
     - 0
     - hold open at FF, below
   * - ``secN_valid``, ``secN_data[255:0]``
     - out
     - clk
     - 365
     - 0
     - 365
     - 0
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr[3:0]``, ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - 2500
     - 0
     - 5000
     - 0
     - half the ``cfg_clk`` period
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - 2500
     - 0
     - 5000
     - 0
     - half the ``cfg_clk`` period
   * - ``scan_en``
     - in
     - clk
     - 363.6
     - 0
     - 4000
     - 0
     - 40% of the period; held at 0 in ``func``, 1 in ``shift``
   * - ``scan_in[8:0]``
     - in
     - clk
     - 363.6
     - 0
     - 4000
     - 0
     - 40%; setup false in ``func``
   * - ``scan_out[8:0]``
     - out
     - clk
     - 363.6
     - 0
     - 4000
     - 0
     - 40%; false in ``func``
   * - ``scan_in[9]``
     - in
     - cfg_clk
     - 2000
     - 0
     - 4000
     - 0
     - 40%; setup false in ``func``
   * - ``scan_out[9]``
     - out
     - cfg_clk
     - 2000
     - 0
     - 4000
     - 0
     - 40%; false in ``func``
   * - ``rst_n``
     - in
     - clk
     - 0
     - 0
     - 0
     - 0
     - asynchronous: wire bounded to 2 periods (1818, shift 20000), no hold
   * - ``cfg_rst_n``
     - in
     - cfg_clk
     - 0
     - 0
     - 0
     - 0
     - asynchronous: wire bounded to 1 period (5000, shift 10000), no hold

Slice (``constraints/agu_slice.sdc``), in ps; every port on ``clk``:

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - func max
     - func min
     - shift max
     - shift min
     - from the top's budget
   * - ``rd_ready``, ``ret_valid``, ``ret_data[264:0]``
     - in
     - 555
     - -26
     - 555
     - -26
     - 455 + 50 + 50
   * - ``rd_valid``, ``rd_data[47:0]``, ``ret_ready``
     - out
     - 555
     - 0
     - 555
     - 0
     - 455 + 50 + 50
   * - ``sec_ready``
     - in
     - 465
     - -26
     - 465
     - -26
     - 365 + 50 + 50
   * - ``sec_valid``, ``sec_data[255:0]``
     - out
     - 465
     - 0
     - 465
     - 0
     - 365 + 50 + 50
   * - ``strip_valid``, ``strip_data[139:0]``
     - in
     - 300
     - -26
     - 300
     - -26
     - the top keeps 60 + 200 + 40; the slice 909 - 300 - 27 = 582
   * - ``strip_ready``
     - out
     - 300
     - 0
     - 300
     - 0
     - as ``strip_*`` in
   * - ``ring_in_valid``, ``ring_in_data[71:0]``, ``ring_out_ready``
     - in
     - 500
     - -26
     - 500
     - -26
     - slice s+1 keeps 909 - 500 - 27 = 382
   * - ``ring_out_valid``, ``ring_out_data[71:0]``, ``ring_in_ready``
     - out
     - 450
     - 0
     - 450
     - 0
     - slice s keeps 909 - 450 - 27 = 432; the link's wire 500 - 432 = 68
   * - ``err``
     - out
     - 500
     - 0
     - 500
     - 0
     - the top keeps 500 for up to 550 um; the slice 909 - 500 - 27 = 382
   * - ``scan_en``, ``scan_in``
     - in
     - 363.6
     - -26
     - 4000
     - -26
     - 40% of the period, as at the top; ``scan_in`` setup false in ``func``
   * - ``scan_out``
     - out
     - 363.6
     - 0
     - 4000
     - 0
     - 40%; false in ``func``
   * - ``rst_n``
     - in
     - 0
     - -26
     - 0
     - -26
     - asynchronous: wire bounded to 1 period (909, shift 10000), no hold

From the top's budgets to the slice's:

- ``rd*``, ``ret*`` and ``sec*`` go straight from the slice's outer edge to
  the die edge. The top spends its port buffer and a few um of wire on
  them, 50 ps at SS. The top counts from its registers' mean arrival with
  the late derate, the slice from its own registers behind its tap with the
  early one: 5% each way on about 500 ps of shared clock is another 50 ps.
  So 455 + 50 + 50 = 555 ps and 365 + 50 + 50 = 465 ps.
- The strip bus is register to register inside the top: the spine
  register's clock-to-output (60 ps), up to 150 um of buffered wire
  (200 ps) and 40 ps of margin make the 300 ps that the top keeps; the
  slice has 909 - 300 - 27 = 582 ps for its side.
- The ring joins slice s to slice s+1: slice s drives ``ring_out`` by
  909 - 450 - 27 = 432 ps, the link's wire (at most 40 um across a channel
  or the spine) gets 500 - 432 = 68 ps, and slice s+1 has
  909 - 500 - 27 = 382 ps. The ready goes the other way alike.
- ``err`` runs up to 550 um west to the status register at the spine's end;
  the top keeps 500 ps for it (410 ps at placement for slice 3), and the
  slice drives it by 909 - 500 - 27 = 382 ps.
- ``rst_n`` gets two periods at the top: one for the wire to the farthest
  slice (about 600 um) and one that each slice bounds from its own pin.
- Every slice input has a minimum delay of -26 ps. The top times a port
  from one of its own registers near the mean, and the timer credits no
  common path between that register's clock and a slice's tap, so the 5%
  OCV each way on the H-tree above the tap costs a path into a slice hold
  that the slice alone never sees: 0.10 x 258 = 26 ps for release 1.1's
  tree at FF, and 0.10 x 236 = 24 ps for the held tree on sign-off's SPEF.
  The slice keeps 26 ps itself. Its outputs keep 0: at the top each
  passes a port buffer, with setup to spare for the top's own hold cells.
  The ``rst_n`` row's minimum is cut by its false hold path.

Estimates on the SRAM's typical view
------------------------------------

The SRAM macro (``fakeram7_64x256``) has a Liberty view at the typical
corner only, which every corner reads with a 10% derate instead of the
cells' 5%. These figures rest on it and are estimates:

- SRAM timing at SS and FF: its clock-to-output and setup in every slice
  path through a macro, and its clock pin's load in the slice's tree.
- Power: 320.7 mW for the block at SS, of which 39.45 mW a slice, 32.6 mW
  of that its four macros, and so the rail currents above.
- Drop: the slice's 0.19% and the top's figures above, which take the
  slices' power from the same runs.

Test
----

Scan is full. ``scan_en`` selects the shift path of every scan flop and opens
every clock gate. ``scan_in[N]`` and ``scan_out[N]`` for N = 0 to 7 are the
chains of slice N, ``scan_in[8]`` and ``scan_out[8]`` the top's ``clk``
chain, and ``scan_in[9]`` and ``scan_out[9]`` its ``cfg_clk`` chain. The
reset synchronizers are outside the chains, and their outputs follow the
reset pins while ``scan_en`` is high, so hold both resets high while
shifting. A shift loads every register, the register port's request and
acknowledge flops on the ``cfg_clk`` chain among them, so a register port
reset and a core reset must follow a shift before the unit is used, the core
reset ending no earlier than the register port reset. The kit's scan flop
has only an inverted output, so a chain may invert its data. The project's
scan shift simulation traces the polarity of every chain from the netlist.

Hand-off views
--------------

``make handoff`` collects into ``build/handoff/``, for each level
(``agu_slice`` and ``agu_top``):

- ``<level>.gds`` and ``<level>.odb``: the GDS and the routed database
  (``final.odb``). The kit has no layout for the SRAM, so
  ``fakeram7_64x256`` is an empty cell in both GDS files; the top's GDS
  holds the slice's;
- ``<level>.lef``: the abstract, with the supply straps as pins (M5 for the
  slice, M9 for the top);
- ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``: Liberty at SS, TT
  and FF, each written from the routed and extracted layout in a session
  with that corner alone, from constraints without port drivers; for the
  slice also ``agu_slice_slow_clock.txt`` and ``agu_slice_fast_clock.txt``,
  the mean register arrival (late, in ps) that the top's trees are
  balanced to;
- ``<level>.v``: the final netlist with its scan chains, and
  ``<level>.spef``: its extraction, written together from ``final.odb``.
  ASAP7 has one set of extraction rules, so this one SPEF serves SS, TT and
  FF; there is no per-corner file;
- ``<level>_func.sdc`` and ``<level>_shift.sdc``: the constraints of each
  mode as OpenSTA reads them on that netlist and SPEF with SS, TT and FF
  loaded, written back by ``write_sdc``. They load by themselves, with the
  kit's Liberty (and for the top the slice's), without the project's Tcl.
  Their reference registers are chosen over all three corners; a session
  of one corner may choose a neighbour within about 1 ps;
- the flat timing reports of both levels (``func_slow.txt`` and the
  rest, with ``_max.rpt`` and ``_min.rpt``), as ``make flat-timing`` leaves
  them;
- ``MANIFEST.txt`` (``scripts/manifest.py``): each file with its size, its
  SHA-256 and the layout run it comes from, under the project's commit.

The top's LEF carries its M9 straps as supply pins; the bumps are under
Supplies and bumps above.
