Slice run 03: repair with the reset paths held
==============================================

Run
---

As run 02, with every port buffer kept, setup repair told to go on with the
ends that can close while one path stays out of reach (the repair hook in
``tools/``), and a second setup repair after hold repair.

Result
------

=============================  ==============  ==============
Figure (SS)                    Run 02          Run 03
=============================  ==============  ==============
Setup WNS / TNS                -96.6 / -1345   -91.7 / -486.1
Worst end not from ``rst_n``   -50.7 ps        +13.7 ps
Hold WNS                       +1.5 ps         +1.6 ps
Cell area                      5303.9 um2      5397.7 um2
Stage time                     24 s            123 s
=============================  ==============  ==============

Every failing end now runs from ``rst_n`` to an output (``err``,
``rd_valid``, ``ret_ready``, ``ring_in_ready``, ``sec_valid``)::

   input external delay                     240.82   (mean clock arrival)
   rst_n -> port buffer (BUFx12f)            31.93
   u_reset_sync._09_ (OA222x2)               74.53
   two buffers of the reset tree             65.53
   AND2x4, output buffer                     47.87
   data arrival                             500.69
   required (909 - 500 output delay)        409.00

Diagnosis
---------

In func mode the reset pin reaches the outputs through the synchronizer's
output gate (the scan bypass mux, built as an OA222, keeps an arc from the
pin) and through the asynchronous clear of its second stage.  The pin's
input delay of 0 is set against the mean clock arrival, so after the tree
the path starts at 241 ps, while ``set_max_delay -ignore_clock_latency``
and the output budget leave 409 ps in all.  The logic would have to fit in
168 ps.

Fix
---

None in the layout; see run 06 for the margin that sign-off reads and the
constraints' side.
