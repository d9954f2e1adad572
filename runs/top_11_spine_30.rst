Top run 11: 14-row spine, routed and held by sign-off
=====================================================

Run
---

The top flow with the 30.24 um spine (runs 09 and 10's fixes in), then
``signoff run signoff/agu_top.toml --only timing,layout -j 4`` (13 minutes).

Result
------

The clock-tree stage met setup at the layout tool's reading (0.0 ps), the
route closed with 0 violations in 281 s (781 s before), and the ECO routed
clean. Sign-off timing of the finished top:

================================  ==============  ==============
Figure                            Run 08          Run 11
================================  ==============  ==============
Setup slack, func SS              -330 ps         +0.1 ps
Setup slack, func TT / FF         -97 / met       +121.6 / +180.9 ps
Hold slack, func SS / TT / FF     met             +25.1 / +11.1 / +0.1 ps
Slew misses at SS                 112 pins        82 pins
Static drop VDD / VSS (sign-off)  2.65 / 2.75%    2.83 / 2.33%
================================  ==============  ==============

Every slack item passes, so the two setup rows leave the pending list. The
slew misses are all on ``scan_en``: SE pins of the spine registers read
342 ps against 320 once the ECO's hold buffers were in. The tap report
failed after the ECO: the east half's taps arrived 30 ps before the west
half's, the taps of the east half were at the smallest size already, and
the spread was 35.6 ps at SS.

The layout tool's own drop analysis of the finished top, with each slice's
power spread over its supply pins, read 0.97% on VDD and 1.72% on VSS.
