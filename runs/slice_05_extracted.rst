Slice run 05: route and ECO on extracted wires
==============================================

Run
---

Route, ECO and finish stages with the extracted SPEF read back for timing.
The ECO stage repairs hold (delay cells, 5 ps margin) and setup on the
extracted wires, routes the touched nets again and extracts once more.

Result
------

=============================  ==========  ==========  ==========
Figure (SS setup, FF hold)     Route       ECO         Finish
=============================  ==========  ==========  ==========
Setup WNS                      -61.2 ps    -61.2 ps    -51.5 ps
Setup TNS                      -254.9 ps   -260.7 ps   -225.2 ps
Hold WNS                       +2.7 ps     +7.3 ps     +7.5 ps
Router violations              0           0           0
Cell area                                              5752.9 um2
=============================  ==========  ==========  ==========

The finish column is a later build of the same flow on updated RTL.  All
failing ends still run from ``rst_n`` to the outputs; the next worst end,
``u_sram2.u_macro`` to ``u_out_seq.next_entry[1]``, met by 0.8 ps.

The GDS merge streamed 186 masters with vias on V1 to V4, and the finish
stage found no antenna violation and no wiring fault.
