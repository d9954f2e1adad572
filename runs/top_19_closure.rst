Slice run 20 and top run 19: the ready ports closed
===================================================

Change
------

Both levels were built from the RTL of commit aec8559, in which each ready
input reaches only the output registers of its port (a skid register behind
``rd``, and an output queue whose head loads only from the words behind
it), with every slice input keeping 26 ps of hold for the top (commit
07e7d34) and the SRAM clocks of slice run 17.

Slice
-----

The ready ports now have room on both sides (layout tool's reading, with
the -26 ps budget)::

  === sec_ready setup   u_out_seq.behind_count[1]$_SDFF_PP0_/D   32.79 (MET)
  === sec_ready hold    u_out_seq.behind_head[1]$_SDFFE_PP0P_/D  18.57 (MET)
  === rd_ready setup    u_read_issue.rd_full$_SDFF_PP0_/D         3.50 (MET)
  === rd_ready hold     u_read_issue.rd_full$_SDFF_PP0_/D        17.73 (MET)

The targets script reads 53.7% utilization and 5.7% of the cell area in
hold cells; the SRAM clock pins arrive at 202 to 230 ps at SS against the
registers' mean of about 217 ps.

Top
---

Sign-off's timing check alone (``--only slack``) met setup by 22.0 ps and
hold by 6.0 ps, so the two pending rows on hold came off::

  fail pending/hold/*/FF: nothing fails under the pending row agu_top:slack:hold/*/FF: remove the row
  figures: period_ns=0.909 setup_slack_ns=0.021973 hold_slack_ns=0.006016

A variant with a -16 ps input budget (the 26 ps less the top's port buffer)
also met both (setup +14.4 ps, hold +9.8 ps), with its taps 395.9 ps from
the pin after routing; the -26 ps budget was kept, since it leaves the top
its port buffer as margin.

Tap report of the finished top (``scripts/tap_report.tcl``, written by the
finish stage)::

  tap                       loads     SS ps     FF ps  latest load
  htree_tap_top0_clock          1     375.9     257.0  top_tree_0_clock_delay8436/A
  htree_tap_top1_clock          1     376.4     257.4  top_tree_1_clock_delay8437/A
  htree_tap_top2_clock          1     376.0     251.2  top_tree_2_clock_delay8439/A
  htree_tap_top3_clock          1     376.3     250.6  top_tree_3_clock_delay8443/A
  htree_tap_u_slice0_clock      1     377.2     258.0  u_slice0/clk
  htree_tap_u_slice1_clock      1     376.0     257.3  u_slice1/clk
  htree_tap_u_slice2_clock      1     375.9     251.4  u_slice2/clk
  htree_tap_u_slice3_clock      1     375.9     251.4  u_slice3/clk
  htree_tap_u_slice4_clock      1     375.7     251.2  u_slice4/clk
  htree_tap_u_slice5_clock      1     375.9     251.4  u_slice5/clk
  htree_tap_u_slice6_clock      1     376.2     257.4  u_slice6/clk
  htree_tap_u_slice7_clock      1     377.2     258.0  u_slice7/clk

  pass slow spread    1.5 ps against 20; latest tap  377.2 ps
  pass fast spread    7.4 ps against 20; latest tap  258.0 ps
  pass insertion from the pin to the latest tap at SS  377.2 ps against 380

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and extractions passed
in both modes at both corners. Insertion and skew over the 66,217 register
and SRAM clock pins, mode ``func``::

  pass clock insertion   576.9 ps against 600 (  605.7 ps derated), 66217 clock pins of both levels
  pass clock skew         58.6 ps against 100 (  113.4 ps derated), 66217 clock pins of both levels
       latest    576.9 ps at u_slice7/u_read_issue.g_word[3].stored[39]$_DFF_P_/CLK
       earliest  518.3 ps at u_slice1/u_sram3.u_macro/clk
  info clock insertion   381.6 ps against 600 (  400.6 ps derated)   (FF)
  info clock skew         43.2 ps against 100 (   79.2 ps derated)   (FF)

The worst ``clk`` path of each class, in ps (``<mode>_<corner>_worst.rpt``).
The row through the ring pins first stood as the ring link's setup, but it
is a reset path; the link's own row was added from top run 20, which timed
each link on these layouts:

========================  ======  =======================================================================  =======
check                     corner  path                                                                     slack
========================  ======  =======================================================================  =======
setup, all paths (func)   SS      ``ret1_data[247]`` to ``u_slice1/u_return_path.held[247]``               +56.7
hold, all paths (func)    SS      ``u_router.strip_word[32]`` to ``u_router.s2_first_column[6]``           +32.8
setup, all paths (func)   FF      ``rd5_ready`` to ``u_slice5/u_read_issue.skid_full``                     +235.3
hold, all paths (func)    FF      ``u_slice0/u_out_seq.front_entry[3]`` to ``u_line_tracker.returned``     +11.4
setup, all paths (shift)  SS      ``scan_in[8]`` to ``u_router.s0_request[18]``                            +5576.9
hold, all paths (shift)   FF      as in func                                                               +11.4
through ring pins, setup  SS      ``u_slice7/u_reset_sync.stage2`` to ``u_slice0/u_ring_merge``            +245.2
ring link 7 to 0, setup   SS      ``u_slice7/u_ring_merge.out_full`` to ``u_slice0/...record_count[3]``    +301.0
ring link, hold           FF      ``u_slice5/u_ring_merge.out_word[29]`` to ``u_slice6/...record_stored``  +100.5
top to slice, setup       SS      ``u_spine1.valid_q`` to ``u_slice1/u_strip_queue`` clock gate            +273.9
top to slice, hold        FF      ``rd0_ready`` to ``u_slice0/u_read_issue.rd_full`` (shift)               +26.7
slice to top, setup       SS      ``u_slice4/u_reset_sync.stage2`` to ``u_reg_port...slice_error_q[4]``    +300.2
slice to top, hold        FF      ``u_slice0/err_pulse`` to ``u_reg_port...slice_error_q[0]``              +74.9
========================  ======  =======================================================================  =======

==============================  ============  ============
Figure                          top run 13    top run 19
==============================  ============  ============
Setup at SS (sign-off)          +12.8 ps      +22.0 ps
Hold at FF (sign-off)           -8.3 ps       +6.0 ps
Taps at SS, latest              379.6 ps      377.2 ps
Tap spread at SS / FF           4.5 / 12.8    1.5 / 7.4 ps
Flat insertion at SS            660.5 ps      576.9 ps (605.7 derated)
Flat skew at SS                 174.1 ps      58.6 ps (113.4 derated)
==============================  ============  ============

The top-run-13 flat figures were read from the clock latency report, with
the derates and the clock gates' pins; the run-19 figures are the sinks'
own (see the design plan, Clocking). The whole sign-off of both levels on
these layouts is in the release record.
