Top run 07: flat timing across both levels
==========================================

Run
---

The finished top of run 05 and the routed slice, each written as a
netlist with its own extraction from its final database, read flat in
OpenSTA: the slice's parasitics once for each of the eight instances.  One
mode and corner a session, with the top's constraints.

Result
------

===============================  ===========  =========  =========  =========
Worst slack, ps (ends below 0)   func SS      func FF    shift SS   shift FF
===============================  ===========  =========  =========  =========
Setup, all paths                 -203.6 (23)  +90.1      +4503.4    +4748.6
Setup through the ring links     +281.7       +546.3     +9372.7    +9637.3
Setup through the strip buses    -91.9 (6)    +323.1     +8999.1    +9414.1
Setup through the slices' err    +285.8       +528.8     +9376.8    +9619.8
Setup through the memory ports   +17.5        +181.1     +9118.1    +9283.8
Hold, all paths                  +17.3        +5.4       +26.6      +5.9
Hold through the ring links      +180.3       +74.9      +275.7     +127.1
Hold through the strip buses     +141.1       +57.5      +141.1     +57.5
Hold through the slices' err     +186.5       +77.0      +186.5     +77.0
Hold through the memory ports    +73.7        +25.2      +66.8      +22.3
===============================  ===========  =========  =========  =========

The four sessions ran two at a time in 14 minutes.

Diagnosis
---------

Hold closes flat at both corners in both modes, the ring links between
slices that share only the root included (+74.9 ps at FF).  Setup misses
at SS on scan_in[3] and scan_in[4] into slices 3 and 4 (-203.6 ps), on
u_spine3.valid_q to u_router.req_ready_q (-181.8 ps), and on six ends
through the strip pins.  Flat, the memory ports pass where sign-off's
reading through the slice's Liberty fails them by about 30 ps.
