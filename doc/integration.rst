Integration notes
=================

This note is for the team that places Silica-AGU in a cluster. The function
and the ports are in the Interface specification, and the outline, clocking
and power in the design plan.

What the cluster must provide
-----------------------------

- ``clk`` at the northeast corner pin, 1.1 GHz, and ``cfg_clk`` on the west
  edge, 200 MHz at most, with no phase relation between them.
- ``rst_n`` as the cluster's reset. It must also clear the memory system's
  returns to this unit, because a slice forgets every read outstanding at a
  core reset and has no way to tell a late return from a new one. A return
  for a read issued before the last core reset is a protocol error.
- ``cfg_rst_n`` may be asserted alone at any time. It abandons the register
  port's handshake and nothing else.
- Memory ports that answer every read exactly once, on the same slice's
  return port, with the read's tag. ``retN_ready`` is low only in reset, so
  the memory never needs to hold a return.
- A consumer on each ``secN`` port that knows the dealing rule: strips go to
  slices 0 to 7 in turn from the last core reset, so the consumer can tell
  which output carries which part of a request.

Port timing
-----------

Every port delay counts from the mean clock arrival at the registers, not
from the clock pin. The budgets, in the ``func`` mode:

==========================  ============  ===============================
ports                       budget (ps)   clock
==========================  ============  ===============================
``req_*``                   365 in, out   ``clk``
``rdN_*``, ``retN_*``       455 in, out   ``clk``
``secN_*``                  365 in, out   ``clk``
``reg_*``                   2500 in, out  ``cfg_clk``
``rst_n``, ``cfg_rst_n``    asynchronous  bounded to one period of the
                                          reset's own clock
``scan_*``                  40% of the    ``clk`` and ``cfg_clk`` at 10 ns
                            period        in the ``shift`` mode
==========================  ============  ===============================

Each port is driven by a ``BUFx4`` of the kit and loaded with 4 fF in the
constraints. The pins of ``rdN``, ``retN`` and ``secN`` lie on the north edge
for slices 0 to 3 and on the south edge for slices 4 to 7, over each slice, in
slice order (the south edge runs from slice 4 in the east to slice 7 in the
west).

Test
----

Scan is full. ``scan_en`` selects the shift path of every scan flop and opens
every clock gate. ``scan_in[N]`` and ``scan_out[N]`` for N = 0 to 7 are the
chains of slice N, ``scan_in[8]`` and ``scan_out[8]`` the top's ``clk``
chain, and ``scan_in[9]`` and ``scan_out[9]`` its ``cfg_clk`` chain. The
reset synchronizers are outside the chains, and their outputs follow the
reset pins while ``scan_en`` is high, so hold both resets high while
shifting. The kit's scan flop has only an inverted output, so a chain may
invert its data. The project's scan shift simulation traces the polarity of
every chain from the netlist.

Hand-off views
--------------

``make handoff`` collects into ``build/handoff/`` the GDS of both levels, the
slice's LEF and its Liberty at the slow, typical and fast corners, the routed
netlist and SPEF of each level, and the constraints of each level (one file a
level, whose mode the variable ``SIGNOFF_MODE`` selects), and the top's own
LEF and Liberty at the three corners. ASAP7 has one set of extraction rules,
so one SPEF serves both corners. Each Liberty view is written from the routed
and extracted layout, one corner a session, from constraints without a port
driver. The top's LEF carries its M9 straps as supply pins; the bumps of the
plan stand 50 um apart for each rail, in rows along the spine's middle, with
the VSS bumps 25 um east of the VDD bumps. The die is 635.04 x 339.12 um. The macro's Liberty has a typical view
only, so every figure that rests on it carries a 10% derate and is an
estimate.
