Slice run 07: shortening the reset paths by hand
================================================

Run
---

An ECO step ahead of the repairs: for each failing path from ``rst_n`` to
an output, the gate that takes the reset moved onto the net of the first
buffer behind the synchronizer's output gate, so that the buffers between
dropped out of that path.

Result
------

The step moved three gates::

   eco: output3089 onto net1945, past 2 buffers, for ret_ready
   eco: remap4840 onto net1945, past 1 buffers, for rd_valid
   eco: _25783_ onto net1945, past 3 buffers, for sec_valid

=============================  ==========  ==========
Figure (SS)                    Before      After
=============================  ==========  ==========
Setup WNS                      -74.1 ps    -86.7 ps
``rd_ready`` path              met         -7.8 ps
Hold WNS                       +5.5 ps     +7.1 ps
=============================  ==========  ==========

Diagnosis
---------

The reset pin is on the south edge and ``rd_valid``, ``ret_ready`` and
``sec_valid`` are on the north edge, 143 um away.  The buffers that the
step removed carried that distance; one buffer driving the whole wire is
slower than the chain.

Fix
---

The step was taken out of the ECO stage.
