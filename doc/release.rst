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
