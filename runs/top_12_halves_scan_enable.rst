Top run 12: the tree's halves balanced, and flat timing
=======================================================

Run
---

Run 11's layout with the ECO sizing the last buffer of each half of the
H-tree before the taps, then ``make flat-timing`` on the finished top.

Result
------

The ECO chose BUFx12f for the west half and BUFx4 for the east half, and
the taps then came within 5.0 ps at SS and 13.2 ps at FF (35.6 and 29.0 ps
in run 11), the latest at 378.6 ps from the pin.

The scan enable's slew was not mended: a ``repair_design -case_ports`` pass
with 20 ps of slew margin after hold repair left the same 82 SE pins at
342 ps. The nets behind them are driven by BUFx2 cells with up to 41 loads,
which repair leaves alone while case analysis holds ``scan_en``.

Flat timing, both levels on extracted wires (the top's netlist with each
slice's netlist and parasitics by instance), each mode and corner alone:

==========================  ===========  ===========  ===========  ===========
check                       func SS      func FF      shift SS     shift FF
==========================  ===========  ===========  ===========  ===========
setup, all paths            +24.2 ps     +204.0 ps    +4525.8 ps   +4764.4 ps
hold, all paths             +36.3 ps     +11.7 ps     +36.3 ps     +11.7 ps
hold, ring links            +199.2 ps    +76.1 ps     +269.8 ps    +111.8 ps
hold, strip buses           +170.5 ps    +66.7 ps     +186.1 ps    +85.4 ps
clock insertion (latest)    661.6 ps     439.8 ps     661.6 ps     439.8 ps
clock skew (all registers)  175.5 ps     123.6 ps     171.3 ps     120.6 ps
==========================  ===========  ===========  ===========  ===========

Setup and hold are met across both levels. The insertion limit (600 ps at
SS) and the skew limit (100 ps) are missed: the taps sit at 379 ps, within
the plan's 380, but a slice's own tree reaches about 250 ps at its latest
register against the plan's 200, and its earliest registers, behind the
clock gates' short branches, arrive about 90 ps before its latest.

The hold-buffer share of the top was 16.2% of its cell area by the project's
targets script; 6,845 of its 13,616 hold chains ended on an SI pin.
