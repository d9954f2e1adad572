Slice run 10: the reset bypass as an AND-OR
===========================================

Run
---

The whole flow from synthesis after the reset synchronizer's scan bypass
was rewritten as ``stage2 | (scan_en & pin)``, which has no arc from the
pin into the reset tree once ``scan_en`` is held at 0.  Flow settings as
in run 05.

Result
------

==================================  ==============  ==============
Figure                              Run 09 layout   Run 10
==================================  ==============  ==============
Insertion delay (tree, SS)          210 to 219 ps   206 to 220 ps
Setup WNS at global route                           -74.8 ps
Setup WNS after routing             -72.1 ps        +26.2 ps
Hold WNS after the ECO              +7.3 ps         +7.7 ps
Worst path                          ``rst_n`` to    ``sec_ready``
                                    ``ret_ready``   (port), +26.2 ps
Paths from ``rst_n``                -72.1 ps        +543.7 ps
Router violations                   0               0
Cell area                           5536.2 um2      5569.9 um2
LVT share of cells                  29.7%           10.4%
Hold cells, share of cell area      6.5%            6.1%
==================================  ==============  ==============

Stage times: clock tree 35 s, route 41 s, ECO 12 s, finish 5 s.

With the reset paths gone, repair meets setup at SS and spends the slack
on RVT cells.  The figures are the layout tool's; sign-off's follow in the
run table.
