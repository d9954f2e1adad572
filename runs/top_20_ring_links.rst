Top run 20: ring links, and sign-off's setup beside flat's
==========================================================

Run
---

No layout was built. Flat timing ran on the netlists and parasitics of top
run 19 and slice run 20, the layouts that the release run signed off,
copied to a folder of their own, with the script of this commit: ``make
flat-timing`` in both modes at both corners, two sessions at a time, about
seven minutes each. Every figure that the script printed before came out
unchanged.

Ring links
----------

The ring row of top run 19's flat table named ``u_slice7/u_reset_sync.stage2``
to ``u_slice0/u_ring_merge.record_count[3]`` (+245.2 ps at SS). That row
takes the worst path through any ``ring_in`` pin, and the reset
synchronizer's output gates ``ring_out_valid`` and ``ring_in_ready``, so a
reset path came out on top. The script now times each link on its own, from
the registers in the fan-in of slice s's ``ring_out`` outputs to the
registers and clock gates in the fan-out of slice s+1's ``ring_in`` inputs,
and the ready back from s+1 to s. Paths from the reset synchronizers (the
registers whose asynchronous pins ``rst_n`` reaches) are left out. In shift
mode the synchronizers' bypass passes ``rst_n`` itself on to the ring pins,
and only register clock pins are kept as starts. Each link and direction
goes into ``<mode>_<corner>_ring.rpt`` with its worst path in full, and
each link gets a line in the summary that make prints::

  pass ring link u_slice3 to u_slice4  setup    303.0 ps, hold     297.9 ps
  pass ring link u_slice7 to u_slice0  setup    301.0 ps, hold     299.2 ps

The worst path of each link in mode ``func``, setup at SS
(``func_slow_ring.rpt``) and hold at FF (``func_fast_ring.rpt``), in ps.
Every register named is in ``u_ring_merge`` of the sending or the receiving
slice.

======  ========  ============  ===================  =======  ================  ===================================
link    setup SS  start         end                  hold FF  start             end
======  ========  ============  ===================  =======  ================  ===================================
0 to 1  +315.3    ``out_full``  ``record_count[3]``  +112.4   ``out_word[29]``  ``g_word[7].record_stored[29]``
1 to 2  +307.6    ``out_full``  ``record_count[3]``  +111.5   ``out_word[29]``  ``g_word[7].record_stored[29]``
2 to 3  +316.9    ``out_full``  ``record_count[3]``  +112.2   ``out_word[29]``  ``g_word[7].record_stored[29]``
3 to 4  +303.0    ``out_full``  ``record_count[3]``  +130.7   ``out_word[5]``   ``g_word[0].record_stored[5]``
4 to 5  +316.8    ``out_full``  ``record_count[3]``  +112.1   ``out_word[29]``  ``g_word[7].record_stored[29]``
5 to 6  +307.8    ``out_full``  ``record_count[3]``  +100.5   ``out_word[29]``  ``g_word[7].record_stored[29]``
6 to 7  +317.0    ``out_full``  ``record_count[3]``  +111.5   ``out_word[29]``  ``g_word[7].record_stored[29]``
7 to 0  +301.0    ``out_full``  ``record_count[3]``  +132.0   ``out_word[5]``   ``g_word[0].record_stored[5]``
======  ========  ============  ===================  =======  ================  ===================================

Every setup path runs from the sender's ``out_full`` through
``ring_out_valid`` into the adder of the receiver's record count. The two
links across the spine (3 to 4 and 7 to 0) have the longest wires, so they
have the least setup and the most hold. On link 7 to 0 the sender reaches
its ``ring_out_valid`` pin 224.7 ps after its clock, well inside the 432 ps
that its budget gives it. The ready path back (``record_count[3]`` of s+1
to ``out_full`` of s) has more room on both sides: 394.6 to 421.5 ps of
setup at SS and 120.5 to 151.8 ps of hold at FF. In mode ``shift`` every
link passes with at least 9392.0 ps of setup at SS and 120.5 ps of hold at
FF.

These figures agree with the whole-path reports. A link path passes through
the ring pins, so it can't read worse than the through-pins row. At SS the
links' worst setup is 301.0 ps against that row's 245.2 ps, whose reset path
ends at the same ``record_count[3]`` of slice 0, 55.8 ps later than the link's
own. Where the through-pins row had already found a link path, the two agree
to the digit: hold at SS (243.0 ps) and hold at FF (100.5 ps from slice 5 to
6, the path in top run 19's table). Every link lies above the whole design's
worst, 56.7 ps of setup at SS and 11.4 ps of hold at FF.

Sign-off's setup beside flat's
------------------------------

Top run 19 read +22.0 ps of setup at SS in sign-off and +56.7 ps flat. The
two don't read the same paths. Sign-off times the top alone: its paths start
at the top's ports and registers and end at the top's registers or at a
slice's pins, where the slice's Liberty view (``agu_slice_slow.lib``,
written by the layout tool from the slice's routed database at SS alone)
gives a setup arc. Its port delays count from the top register nearest the
mean arrival of the top's own registers, and it extracts the top afresh.
Flat timing reads both levels' netlists with the flow's own extractions,
ends at the slices' registers, and counts the port delays from the register
nearest the mean of every register of both levels.

Sign-off's worst path is ``ret4_data[233]`` to ``u_slice4`` (pin
``ret_data[233]``, ``timing/func/SS/setup.rpt`` of the sign-off run). Flat,
from the same port to the register behind that pin,
``u_slice4/u_return_path.held[233]``, reads +62.8 ps (a session of our own
on the flat inputs, SS, ``func``). Flat's own worst, ``ret1_data[247]`` to
``u_slice1/u_return_path.held[247]`` at +56.7 ps, ends in sign-off at
``u_slice1/ret_data[247]`` with +43.7 ps (``timing/func/SS/sta.tsv``).
Stage by stage on sign-off's path, in ps:

=============================================  ========  ======  ==========
stage                                          sign-off  flat    flat gains
=============================================  ========  ======  ==========
late clock at the input delay's register       605.6     590.3   +15.3
input delay                                    455.0     455.0
port pin and ``input4200``                     33.1      33.3    -0.2
early clock at ``htree_tap_u_slice4``          332.8     328.9   -3.9
slice 4 as a setup behind its tap              99.2      69.5    +29.7
clock uncertainty                              27.0      27.0
slack                                          +22.0     +62.8   +40.8
=============================================  ========  ======  ==========

In sign-off slice 4 is the view's setup of 99.9 ps at the pin, with 0.1 ps
of wire to the data pin and 0.8 ps from the tap to the clock pin. Flat, it
is 230.9 ps of data from the top's buffer to ``held[233]``, 20.1 ps of setup
and 181.4 ps of clock from the tap. Three things make up the difference:

- The slice's view (+29.7 ps). The layout tool wrote the view with its
  timing aimed at sign-off, as every stage of the flow reads it (Tools,
  Files), and that reading adds delay to late data. In the layout tool, on
  the slice alone with its own constraints, the path from ``ret_data[233]``
  to ``held[233]`` takes 255.8 ps with that reading and 226.6 ps without.
  OpenSTA gives 226.6 ps on the slice's netlist and SPEF. A view written
  again without that reading holds 68.8 ps for this arc at zero slews,
  against 98.0 ps in the release view. The netlist, the parasitics and the
  model itself account for about 1 ps.
- The reference register (+15.3 ps). Sign-off counts from
  ``u_level_table.g_desc[1].g_level[14].entry_q[25]`` at 605.6 ps, flat from
  ``u_slice1/u_line_tracker.g_entry[37].stored[11]`` at 590.3 ps. Flat reads
  582.1 ps at sign-off's register, so the top's extraction makes 23.6 ps
  of this, and flat's choice of register gives 8.3 ps back. Of the 23.6 ps,
  23.1 ps sit in one stage, ``htree_west_0`` (102.9 ps in sign-off, 79.8 ps
  flat).
  Its input net from ``htree_root`` has the same totals in both extractions
  (4.02 and 4.00 kOhm, 59.5 and 60.7 fF), but the Elmore delay to
  ``htree_west_0/A`` is 55.9 ps in sign-off's ``parasitics/SS.spef`` and
  36.7 ps in the flow's ``agu_top.spef``.
- The capture tap (-3.9 ps). The east branch of the same net reads 29.8
  and 25.3 ps, so slice 4's tap comes 3.9 ps later in sign-off, which
  helps sign-off.

Sign-off's +22.0 ps is therefore the more cautious of the two. The slice
inputs at the top carry the view's margin (19.6 ps at ``ret_data[247]`` and
29.2 ps at ``ret_data[233]``, at zero slews), and the west half of the
H-tree reads later in sign-off's extraction. On flat's worst path, which
ends in slice 1 behind that west half, the later capture clock takes back
most of the reference's 15.3 ps, and the two readings are 13.0 ps apart.

Not checked
-----------

- Why sign-off's extraction puts 19 ps more delay on the west branch of
  ``htree_root``'s net with the same totals. The tap report reads the taps
  1.5 ps apart at SS on the flow's extraction, and sign-off's reading of the
  taps was not taken.
- The 13.0 ps on ``ret1_data[247]`` was not split stage by stage, since the
  sign-off run reports only its five worst paths in full.
- The views' hold arcs, and whether the same reading moves sign-off's hold.
- The shift-mode ring reports beyond their summary lines.
- The first two shift sessions stopped with a Tcl error on a command name
  that the script did not contain when it was checked afterwards. Run again
  with the same script, both passed.
