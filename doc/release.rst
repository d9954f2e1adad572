Release 1.4
===========

Release 1.4 mends the register port's crossing when the core reset comes
alone during a register access (Interface specification, Core reset).
Every access now gets exactly one ``reg_ack``; an access that the core had
finished two ``cfg_clk`` periods or more before ``rst_n`` fell is
acknowledged with its effect cleared, and one that it had not finished is
performed once after the reset, at any ``cfg_clk`` rate. Before, a host that
held ``reg_req`` through the acknowledge cycle could get a second
``reg_ack`` for its next access, and below about 200 MHz a finished commit
could run again. The change is ECO 2 on the routed top of release 1.3,
whose RTL and scripts, ECO 1's included, stay as they were, so make still
rebuilds releases 1.2 and 1.3 byte for byte (design plan, ECO 2). The
hand-off takes ECO 2's top, ``agu_top_eco2``, with release 1.2's slices.
The tag is ``v1.4``.

The documents also say more exactly what ``err`` pulses, when
``slice_error`` is set, how far ahead of its emission a sector leaves its
macro, what a register port reset does to an access the core has not
taken, the two-macro rate's constant, which resets must follow a scan
shift, and that ``cfg_clk`` may stop while no access is pending.

What its sign-off shows
-----------------------

The figures are from a clean checkout of f881929 built in one folder
(release 1.4 record):

- ECO 2's top gives SIGNOFF PASS in the release run of the sign-off command
  (31 checks). Equivalence and the RTL check compare it with the RTL of
  both patches, and the bench, coverage and mutants run on that copy.
- The frozen check against release 1.3's DEF passes: 47 cells added
  (bound 58), 27 removed (27), none resized or moved, and 125 nets
  rerouted (258).
- Setup is met by 30.6 ps at SS and hold by 10.3 ps at FF, against
  31.4 ps and 10.9 ps for release 1.3, on the same port paths. Power is
  320.76 mW and the drop 1.78 / 1.91% at SS, as in release 1.3.
- The slice gives SIGNOFF PASS (28 checks).
- Release 1.2's and 1.3's tops, byte for byte those of release 1.3, pass
  every check but the design-rule check, which was not run again (29 and
  30 checks). Their GDS files are those whose design-rule check passed in
  release 1.3.

The project's own checks pass on sign-off's SPEF of ECO 2's top: flat
timing in both modes at SS and FF (setup +45.9 ps, hold +10.8 ps at FF,
insertion 557.2 ps, skew 62.0 ps, taps 5.4 ps apart), the cut-tree
reading, the targets (hold cells 2.6%, no SLVT), the floorplan check, the
scan shift through every chain and the four-state check. All twelve taps
read as in release 1.3, so ECO 2 moves none of them.

Open items
----------

The taps of top1, slice 1 and slice 6 still come 0.3 ps later after ECO 1
than in release 1.2 on sign-off's SPEF, against the plan's 0.1 ps
(``signoff/pending``, top run 29). The design-rule check of release 1.2's
and 1.3's tops was not repeated in this release, and the sign-off
command's release run was made on ECO 2's top alone.


Release 1.3
===========

Release 1.3 adds ERROR_INFO (register address 6), which holds the first
rejected request's descriptor, level, layer and kind and the cause of its
rejection (Interface specification, First rejected request). It is made
as ECO 1 on the routed top of release 1.2, whose RTL and scripts stay as
they were, so that make still rebuilds release 1.2 byte for byte. The
change is the patch in ``eco/``, which make applies to a copy in the build
folder, and two layout stages on release 1.2's finished top (design plan,
ECO 1). The hand-off takes the ECO's top, ``agu_top_eco1``, with release
1.2's slices. The tag is ``v1.3``.

What its sign-off shows
-----------------------

The figures are from one ``make signoff`` run from a clean checkout of
ed8ef86 and the release run of the sign-off command on the ECO's top
(release 1.3 record):

- The slice gives SIGNOFF PASS (28 checks) and release 1.2's top SIGNOFF
  PASS (29), on layouts byte for byte those of release 1.2.
- The ECO's top gives SIGNOFF PASS (30 checks, 31 in its release
  run). Equivalence and the RTL check compare it with the patched RTL,
  and the bench, coverage and mutants run on the patched copy.
- The frozen check against release 1.2's DEF passes: ports, pins, pin
  order, outline, placement, the clock tree but for the added and
  removed flops, and M8 and M9. 199 cells are added (bound 245), 85
  removed (85), none resized or moved, and 890 nets rerouted (941).
- Setup is met by 31.4 ps at SS and hold by 10.9 ps at FF, against
  34.3 ps and 10.3 ps for release 1.2 on the same sign-off. Power is
  320.7 mW and the drop 1.78 / 1.91% at SS, as in release 1.2.

The held H-tree's nets are equal in the DEF. The taps of top1, slice 1
and slice 6 come 0.3 ps later on sign-off's SPEF, against the plan's
0.1 ps; that figure stays open in ``signoff/pending`` with its cause.
Flat timing on sign-off's SPEF of the ECO passes in both modes at SS and
FF.

The ECO's stages read timing by the tables alone, as sign-off's slack
check does. The layout stages' usual aim at sign-off, with crosstalk and a
share over the tables, read the router's paths about 200 ps worse, and a
first ECO that repaired on that reading added 446 cells (top runs 28 and
29).


Release 1.2
===========

Release 1.2 of Silica-AGU is the commit tagged ``v1.2``. Its figures come
from one ``make signoff`` run from a clean checkout of commit 2224ff8 with
an empty build folder, next to the locked limits so that the lock check
compared them, and from the release runs of the sign-off command on the
same build (the release record in ``runs/``). The commits between 2224ff8
and the tag add documents, run records, the recorded figures, the
``tree-sections`` check and its pending row, and let flat timing write a
failing report for the hand-off, with make reading the verdict from it.
They change neither the design nor its layouts.

What changed since 1.1
----------------------

- The H-tree's upper nets (the clock pin's net, the trunk, the root and
  the two halves) are routed by the tree stage alone on M6 and M7 and held
  through routing and the ECO, so that no later stage moves them. The
  trunk takes three spans of 160 um instead of four of 120 um. The latest
  tap comes 339.2 ps after the pin on the flow's extraction, against
  377.3 ps in release 1.1 (top runs 25 and 26).
- The top's two extra M8 pairs over each slice row are drawn at the grid
  stage with the rest of the grid. The taps moved by 0.3 ps at most.
- The ECO gives the two restitched top chains' ``scan_out`` ports a buffer
  of their own.
- Flat timing, the taps, insertion and skew of the release read
  sign-off's own SPEF of both levels, with the flow's reading beside them.
  A missing, empty, cut or stale SPEF fails the check.
- The top's hold cells fell from 8.5% to 2.6% of its cell area, and its
  power at SS from 321.1 to 320.7 mW.

What is signed off
------------------

The slice gives SIGNOFF PASS with 28 checks, and 30 in its release run,
whose faults check sees the floorplan check's and the targets script's bad
inputs fail. Its layout is that of release 1.1, byte for byte: setup is
met by 28.3 ps at SS and hold by 11.4 ps at FF, and it draws 39.45 mW at
SS and drops 0.19% on each rail against its 0.3%.

The top gives SIGNOFF PASS with 29 checks, the design-rule check, LVS and
the levels check among them, and 31 in its release run, whose faults check
sees the targets script and the scan trace and shift fail on their bad
inputs. Setup is met by 34.3 ps at SS and hold by 10.3 ps at FF in both
modes. The block draws 320.7 mW at SS, and the top drops 1.78% on VDD and
1.91% on VSS against its 2.7%, so the stacked drop is 1.97% and 2.10%
against 3%.

The project's own checks read sign-off's SPEF of both levels and pass on
both levels but for one line. Flat timing passes in both modes at SS and
FF (setup +56.7 ps, hold +10.8 ps, every ring link at least +301.1 ps of
setup at SS and +103.0 ps of hold at FF, insertion 554.1 ps against 600,
skew 58.9 ps against 100, taps 5.5 ps apart at SS and 4.8 ps at FF). The
scan shift through every chain, the four-state simulation, the targets
scripts (hold cells 5.7% and 2.6%, no SLVT, slice utilization 53.7%), the
floorplan check and the tap report pass too.

Open items
----------

=========================  ======================  ==========================================
item                       figure                  cause
=========================  ======================  ==========================================
latest tap at SS, flat     354.8 ps derated        sign-off's extraction gives each routed
timing on sign-off's SPEF  (337.9 without),        shape one RC section, and each held run of
                           against the plan's 350  the tree is one shape of up to 160 um; the
                                                   same extraction on the same metal in 4 um
                                                   pieces reads 324.7 ps (top run 27)
=========================  ======================  ==========================================

The row in ``signoff/pending`` starts with 'tool:', and ``make
tree-sections`` stands in for the line. The row is not a limit of the
specification: it is the design plan's share of the 600 ps insertion
for the tree above the slices. Five of the slice's drawn mutants survive,
inside the check's bars, as in release 1.1 (slice run 21).

Estimates
---------

As before, every figure that rests on the SRAM's typical-only Liberty is
an estimate: SRAM timing at SS and FF, the power (each slice's 39.45 mW at
SS, 32.6 mW of it in its macros, and the block's 320.7 mW), and the static
drop at both levels, which takes that power.

Hand-off
--------

``make handoff`` builds the hand-off folder from the release run's build,
as in release 1.0. Against release 1.1 the top's layout changed (the held
tree, the grid pairs, the port buffers); the slice's did not.

Release 1.1
===========

Release 1.1 of Silica-AGU is the commit tagged ``v1.1``. Its figures come
from one ``make signoff`` run from a clean checkout of commit ebe0e37 with
an empty build folder, next to the locked limits so that the lock check
compared them (the release record in ``runs/``). The commits between
ebe0e37 and the tag add documents, run records and the recorded figures,
and change neither the design nor its layouts.

What changed since 1.0
----------------------

- The limits now judge the static drop at SS, where every target of the
  specification stands, rather than at the sign-off command's typical
  corner, and share the 3% per rail as 0.3% inside a slice and 2.7% at the
  top, from each level's current and its path (design plan, Power). At SS
  the release 1.0 top read 2.67% on VDD and 2.64% on VSS.
- The top takes each slice's power from the slice's own sign-off run
  (39.45 mW at SS) instead of a typed 41.2 mW.
- The top has two more M8 pairs between each two of its M8 pairs over each
  row of slices, added after routing, so that the current that sign-off
  draws along each slice's middle row reaches it through shorter M7 runs.
  Cells and signal routing are those of release 1.0, and the taps are
  unchanged. The top's drop at SS is now 1.78% on VDD and 1.91% on VSS
  (top run 21).
- The project's stand-in for the top's drop (``make drop-top``) is
  withdrawn, as it repeated sign-off's check.
- The testbench holds every tracked line busy under a long round trip and
  resets the slices with data behind the strip queue's closed gates. The
  slice's five surviving mutants still survive; slice run 21 shows from
  the RTL that three of them change no port and that the other two change
  only what the specification leaves free.
- Flat timing reports each ring link on its own, apart from reset paths,
  and top run 20 explains why sign-off's setup at the top (+22.0 ps) reads
  less than flat timing's (+56.7 ps).

What is signed off
------------------

The block is signed off: the run gives SIGNOFF PASS at both levels and the
project's own checks pass.

The slice gives SIGNOFF PASS with 28 checks, and 30 in the release run of
the sign-off command, whose faults check sees the floorplan check's and
the targets script's bad inputs fail. Setup is met by 28.3 ps at SS and
hold by 11.4 ps at FF. The slice draws 39.45 mW at SS and drops 0.19% on
each rail against its 0.3%.

The top gives SIGNOFF PASS with 29 checks, the design-rule check, LVS and
the levels check among them, and 31 in its release run, whose faults
check sees the targets script and the scan trace and shift fail on their
bad inputs. Setup is met by 22.0 ps at SS and hold by 6.0 ps at FF in both
modes. The block draws 321.1 mW at SS, and the top drops 1.78% on VDD and
1.91% on VSS against its 2.7%, so the stacked drop is 1.97% and 2.10%
against 3%.

The project's own checks pass on both levels: flat timing in both modes at
SS and FF with extracted parasitics (setup +56.7 ps, hold +11.4 ps, every
ring link at least +301.0 ps of setup and +100.5 ps of hold, insertion
576.9 ps against 600, skew 58.6 ps against 100), the scan shift through
every chain, the four-state simulation, the targets scripts (hold cells
5.7% and 8.5%, no SLVT, slice utilization 53.7%), the floorplan check and
the tap report (taps 1.5 ps apart at SS and 7.4 ps at FF, 377.2 ps from
the pin).

Open items
----------

None is open in ``signoff/pending``. Five of the slice's drawn mutants
survive, inside the check's bars (28 of 30 caught over all modules, 17 of
20 in control logic): three change no port, and two change only what the
specification leaves free (slice run 21).

Estimates
---------

As in release 1.0, every figure that rests on the SRAM's typical-only
Liberty is an estimate: SRAM timing at SS and FF, the power (each slice's
39.45 mW at SS, 32.6 mW of it in its macros, and the block's 321.1 mW),
and the static drop at both levels, which takes that power.

Hand-off
--------

``make handoff`` built the hand-off folder from the release run's build.
Against release 1.0 only the top's layout changed, by the added M8 pairs.

Release 1.0
===========

Release 1.0 of Silica-AGU is the commit tagged ``v1.0``: the RTL of commit
aec8559, the slice and the top as its flow builds them (slice run 20, top
run 19), and the hand-off views that ``make handoff`` writes from them. Its
figures come from one ``make signoff`` run from a clean checkout of commit
efb95eb with an empty build folder (the release record in ``runs/``). The
commits between efb95eb and the tag add documents, run records, the
recorded figures and the worst paths that flat timing writes for the
hand-off, and change neither the design nor its layouts.

The block is not signed off: the top misses its share of the static drop.

What is signed off
------------------

The slice gives SIGNOFF PASS: 27 checks pass in the whole run, and 29 in
the release run of the sign-off command, whose faults check plants the
floorplan check's and the targets script's bad inputs and sees each fail.
Setup is met by 28.3 ps at SS and hold by 11.4 ps at FF, the slice draws
41.1 mW and drops 0.15%.

The top gives SIGNOFF OPEN: 27 checks pass, the design-rule check, LVS and
the levels check among them, and only the static drop is open. Setup is
met by 22.0 ps at SS and hold by 6.0 ps at FF in both modes. The release
run of the sign-off command fails on the drop, as nothing may be open
there, and its faults check sees the targets script and the scan trace
and shift fail on their bad inputs.

The project's own checks pass on both levels: flat timing in both modes at
SS and FF with extracted parasitics (setup +56.7 ps, hold +11.4 ps,
insertion 576.9 ps against 600, skew 58.6 ps against 100), the scan shift
through every chain, the four-state simulation, the targets scripts (hold
cells 5.7% and 8.5%, no SLVT, slice utilization 53.7%), the floorplan
check and the tap report (taps 1.5 ps apart at SS and 7.4 ps at FF).

Open items
----------

==========================  ===================  ============================================
item                        figure               cause
==========================  ===================  ============================================
top static drop, sign-off   2.26% VDD,           each slice's 41.2 mW enters the top's grid at
                            2.24% VSS, against   the slice's middle, where the worst points
                            1.5%                 lie; stacked with the slice's 0.15% the drop
                                                 is 2.42% and 2.39%, inside the 3% per rail
top static drop, stand-in   1.60% VSS,           the spine's router stretch, 17 um from the
(``make drop-top``)         0.74% VDD, against   nearest VSS bump
                            1.5%
==========================  ===================  ============================================

Each row in ``signoff/pending`` names three attempts that missed it.

Estimates
---------

The SRAM macro has a Liberty view at the typical corner only, which every
corner reads with a 10% derate in place of the cells' 5%. These figures rest
on it and are estimates:

- SRAM timing at SS and FF: its clock-to-output and setup in every slice
  path through a macro, and its clock pin's load in the slice's tree.
- Power: each slice's 41.1 mW, of which its four macros take about 33 mW,
  and the block's power and rail currents built from it.
- Static drop at both levels, which takes the slices' power from the same
  run.

What the release holds
----------------------

The repository holds the RTL and testbench, the constraints, the flow and
its checks, the sign-off configuration and this documentation. ``make
handoff`` builds, for both levels, the GDS, the routed database, the LEF,
the Liberty at SS, TT and FF, the final netlist with its scan chains, the
SPEF, an SDC a mode and the flat timing reports, with a manifest of each
file, the commit and the layout run that made it. None of them is
committed.
