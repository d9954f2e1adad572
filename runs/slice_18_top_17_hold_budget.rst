Slice runs 18 and 19, top run 17: smaller hold budgets on the old RTL
=====================================================================

Attempt
-------

After slice run 16, the inputs' hold budget was cut to the part that the
top cannot keep by itself: the 5% OCV on the 258 ps of tree above the tap
at FF, -26 ps (slice run 18), and that less the top's port buffer, -16 ps
(slice run 19). The outputs kept 0. Both ran on the RTL of acf32de with the
SRAM clocks of slice run 17.

Result
------

The top built on slice run 18 (top run 17) closed hold everywhere, and the
misses moved to setup on the ready ports (sign-off, ``--only slack``)::

  fail setup/func/SS: -0.056245 ns (at least 0), rd1_ready to u_slice1/rd_ready; 33 of 20459 endpoints miss
  fail pending/hold/*/FF: nothing fails under the pending row agu_top:slack:hold/*/FF: remove the row

Inside the slice the hold cells sat at the D pins that the long and the
short paths from each ready share (``rd_ready`` to ``u_read_issue.rd_full``
passed four BUFx2 cells, 117 ps at SS), so each budget cost the slice its
own setup on the same ports, and the hold cells took the slice over its
utilization:

================================  ==========  ==========  ==========
Figure (layout tool, slice)       run 17 (0)  run 18      run 19
                                              (-26)       (-16)
================================  ==========  ==========  ==========
Setup WNS at SS                   -3.1 ps     -30.7 ps    -35.1 ps
``sec_ready`` worst setup         +26.3 ps    -10.0 ps    -27.3 ps
``rd_ready`` worst setup          -3.1 ps     -30.7 ps    -35.1 ps
Utilization (targets script)      53.8%       54.1%       54.1%
Hold cells (targets script)       6.4%        7.2%        7.1%
================================  ==========  ==========  ==========

Top run 17 against top run 15: hold at FF -2.5 to +10.8 ps (sign-off),
setup at SS -38.3 to -56.2 ps, taps 391.1 ps at SS and 7.6 ps apart at FF.
The top run on slice run 19 was stopped at its tree stage once the RTL
change below was decided.

Diagnosis
---------

The budgets only choose which level pays: on these ports the longest and
the shortest paths start at the same pin and end at the same registers, so
no placement of delay cells opens the window between them. The fix is in
the RTL (commit aec8559): each ready input now reaches only the output
registers of its port.
