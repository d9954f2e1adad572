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
