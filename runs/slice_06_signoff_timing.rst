Slice run 06: sign-off timing, electrical, clocks and constraints
=================================================================

Run
---

``signoff run signoff/agu_slice.toml --only slack,electrical,clocks,sdc``
on the layout of run 05.

Result
------

============================  =================================
Check                         Result
============================  =================================
electrical                    pass, 13 of 13
clocks                        pass, 10 of 10
slack                         fail, 41 of 42
sdc                           fail, 13 of 20
============================  =================================

============================  ==========
Figure                        Value
============================  ==========
Setup slack (func, SS)        -3.0 ps
Hold slack (FF)               +12.0 ps
Mean clock arrival (SS)       198.2 ps
Clock skew                    26.9 ps
Clock slew at TT              35.5 ps
Port skew                     19.6 ps
============================  ==========

The setup miss::

   fail output_setup/func/SS: -0.00302 ns (at least 0), rst_n to err;
   3 of 351 endpoints miss, by 0.007411 ns in all

Sign-off reads the path at 197 ps of logic behind a 215 ps start, where
the layout tool reads 260 ps behind 241 ps.

The constraints check failed on the configuration, not on the SDC: shift
mode had no port entries at all, and the scan ports, the clock and the
reset had none in func mode::

   fail input_delay/shift: rd_ready, ret_data[0], ... no [[timing.port]] gives input_ns
   fail driver/func: clk, rst_n, scan_in: driven by BUFx4_ASAP7_75t_R, and no
   [[timing.port]] gives its driver

Fix
---

The port entries of ``signoff/agu_slice.toml`` now name both modes, the
scan ports have their budgets of 40% of each mode's period, and the clock
and the reset have their driver.

The reset miss has its cause in the constraints: ``rst_n`` is asynchronous
(the top passes its pin to every slice unsynchronized), yet its input delay
of 0 counts from the mean clock arrival, so each path from it starts about
200 ps late under a bound that ignores clock latency.  An input delay on
``rst_n`` without the reference pin gives the 909 ps bound that the
constraints' comment describes.
