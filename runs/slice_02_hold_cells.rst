Slice run 02: own SRAM clock buffers and delay cells for hold
=============================================================

Run
---

As run 01, with one clock buffer for each SRAM fed from an ungated leaf's
input net, the HB2, HB3 and HB4 delay cells allowed for hold repair only,
and a hold margin of 5 ps over the constraints.

Result
------

=============================  ==============  ==============
Figure (SS)                    Run 01          Run 02
=============================  ==============  ==============
Hold buffers                   5087            2521
Hold buffer area               about 400 um2   198.5 um2
Setup WNS / TNS                -102.5 / -1124  -96.6 / -1345
Cell area                      5529.1 um2      5303.9 um2
=============================  ==============  ==============

The hold cells were 1280 BUFx2, 566 HB2xp67, 443 HB3xp67, 237 HB4xp67 and
9 BUFx4: 3.7% of the cell area.  Endpoints that failed hold before repair
fell from 2823 to 2201.

After hold repair, internal paths missed setup by up to 50 ps
(``u_sector_iter.use_block_code[1]`` to ``u_addr_pipe.product[17]``),
which setup repair had met before.

Diagnosis
---------

An HB4 gives about 36 ps at FF for the area of a BUFx4, where a BUFx2 gives
15 ps, so hold repair needs fewer cells.  Hold repair sized cells on paths
that had setup slack, and setup repair did not run again.

Fix
---

Setup repair runs once more after hold repair (run 03).
