Slice run 00: cell count against TRACKED_LINES
===============================================

Run
---

``make synth-slice`` with ``SLICE_PARAMETERS="TRACKED_LINES=N"``, each in a
build folder of its own, on the RTL of commit 0458066, slow-corner Liberty,
two threads.

The tracker builds ``TRACKED_LINES + 4`` entries, and the macros hold 64
words, so 60 is the largest value that fits. The plan's count at 64 tracked
lines therefore became a count at 64 entries (``TRACKED_LINES = 60``).

Result
------

==============  =======  ======  ======  ===========
TRACKED_LINES   entries  cells   flops   area (um2)
==============  =======  ======  ======  ===========
60              64       24,678  7,381   10,126
58              62       23,883  7,177   10,000
56              60       23,346  7,037   9,917
48              52       21,319  6,477   9,584
==============  =======  ======  ======  ===========

Each entry costs about 210 cells. The estimate is 24,000 cells a slice, and
58 comes nearest (117 cells under it). At 58 the round-trip requirement is
``4 * 58 = 232`` cycles, and a line held for ``R + 10`` cycles needs about 61
of the 62 entries at ``R = 231``.
