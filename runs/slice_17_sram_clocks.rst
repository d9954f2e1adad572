Slice run 17: SRAM clocks at the registers' mean
================================================

Cause
-----

Flat timing of top run 13 read 660.5 ps from the ``clk`` pin to the latest
clock pin and 174.1 ps of skew. The latest pins were the slices' SRAMs. In
slice run 15 each SRAM's clock buffer hung on the feed net of the nearest
leaf buffer, and the pins arrived 234 to 261 ps after the slice's clock pin
at SS (late derate), against 206 to 237 ps for the registers::

  u_sram0.u_macro/clk            fakeram7_64x256      arr 260.94
  u_sram0_u_macro_clkbuf5778/A   BUFx6f_ASAP7_75t_L   arr 206.25  (40.7, 147.4)
  clkbuf_5_2__f_clk/A            BUFx6f_ASAP7_75t_L   arr 153.82  (71.7, 104.0)

The BUFx6f sat beside the macro's pin edge, 75 um from the net's driver, so
its input slew was poor and the 25 fF pin took 54 ps behind it.

Fix
---

The tree stage now measures the registers' mean arrival at SS once the tree
stands, tries each SRAM's buffer (now a BUFx12f) on the leaf's feed net and
on the two levels above it, and keeps the net that brings the pin nearest
the mean without passing it by more than 5 ps::

  clock: registers' mean arrival 224.4 ps at SS over 7177 clock pins
  clock: u_sram0.u_macro/clk fed from clknet_leaf_16_clk, 221.9 ps against the registers' 224.4
  clock: u_sram1.u_macro/clk fed from clknet_3_1__f_clk, 183.2 ps against the registers' 224.4
  clock: u_sram2.u_macro/clk fed from clknet_leaf_16_clk, 225.4 ps against the registers' 224.4
  clock: u_sram3.u_macro/clk fed from clknet_4_4__f_clk, 213.6 ps against the registers' 224.4

Result
------

Whole sign-off of the slice (35 minutes, 4 jobs) passed every check but
the record, which holds the setup slack of run 15w::

  fail setup_slack_ns: 0.045132, recorded as 0.023767 (within 0.0182)

==============================  ==============  ==============
Figure                          run 15w         run 17
==============================  ==============  ==============
Setup slack (func, SS)          +23.8 ps        +45.1 ps
Hold slack (func, FF)           +12.1 ps        +11.8 ps
SRAM clock pins, tap to pin     234 to 261 ps   183 to 225 ps
Cell area                       5339.8 um2      5288.5 um2
Utilization (targets script)    54.0%           53.8%
Hold buffers (targets script)   6.7%            6.4%
Power (workload)                41.2 mW         41.1 mW
==============================  ==============  ==============

The top built on this slice's views (top runs 14 and 15) came out worse
than top run 13, on the ready ports: see that record.
