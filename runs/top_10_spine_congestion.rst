Top run 10: a routed top whose spine ran out of tracks
======================================================

Run
---

The full top flow on the slice of run 15, with the spine 20.52 um high.

Result
------

The clock-tree stage reached -37.5 ps (``u_router.read_select[4]`` to
``u_router.req_ready_q``), but the routed top read -672 ps on router paths
whose small nets carried 100 ps and more of wire delay::

  Startpoint: u_router.s0_request[6]$_DFF_P_
  Endpoint: u_router.s1_gob_width[6]$_DFF_P_
    2.84 fF net, 9 um on M3     120.03 ps at u_router.s1_gob_width[6]/D
                                -671.75 slack (VIOLATED)

The ECO added 3,106 hold buffers, and its detailed route stopped with 2,914
violations, most of them end-of-line and short markers on M2 and M4 at
y = 164 to 169 um: "more nets than tracks" over the router, between columns
1 and 2. Extraction then refused the layout (607 nets touching others).

Diagnosis and fix
-----------------

The spine, 9.5 rows high, held the top's logic at about half its area
before hold repair, with M6 and M7 partly taken by the grid, the H-tree and
the strip buses. The router's stretch was the densest. The spine is now 14
rows (30.24 um) high, which makes the die 339.12 um high.
