Slice run 01: SRAM clocks on the register tree
==============================================

Run
---

First clock tree of the placed slice: LVT buffers from the clock pin at the
middle of the south edge, clock wires estimated on M5, the four SRAM clock
pins taken off the clock while the tree was built and then joined to the
nearest leaf net of the register tree.

Result
------

=============================  =========================
Figure (SS)                    Value
=============================  =========================
Insertion delay                206.3 to 219.3 ps
Skew at the registers          13.0 ps
Setup WNS / TNS                -102.5 ps / -1123.7 ps
Hold WNS after repair          +1.8 ps
Hold buffers                   5087
Cell area                      5529.1 um2
=============================  =========================

Failing hold paths before repair (FF), by endpoint group: ``u_sram0`` 149,
``u_return_path`` 87, ``u_sram2`` 78, ``u_strip_queue`` 55, ``u_sram1`` 20,
``u_sram3`` 11, in the first 400.  The worst ran from ``ret_data[12]`` into
``u_return_path.held[12]`` at -69.4 ps, with this capture clock::

   u_return_path.u_gate.u_icg/GCLK (ICGx8DC)           183.82
   clkbuf_leaf_0__08388_/Y (BUFx6f)   43.50 fF  99.43   238.70
   u_return_path.held[12]/CLK                          244.61

Diagnosis
---------

The leaf that took ``u_sram0``'s clock pin was a gated leaf, behind the
return path's clock gate, and the pin's 25 fF brought its slew to 99 ps and
its delay up by 55 ps.  An SRAM must not hang on a gated leaf at all.  The
other hold misses are the input ports (minimum input delay 0 at the mean
arrival) and the SRAM inputs (50 ps of hold each), which need real delay.

Fix
---

Each SRAM gets a buffer of its own beside its clock pin, fed by the net that
feeds the nearest leaf buffer whose path from the clock pin holds no gate
(run 02).
