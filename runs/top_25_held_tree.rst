Top run 25: an H-tree that the routers leave in place
=====================================================

Release 1.1's tree was routed with everything else, so every change of the
grid moved it (top run 21), and sign-off's extraction read its jogged root
net 23 ps slower on the west half than the flow's (top run 24). In this run
the tree stage routes the tree's upper nets itself and holds them: the clock
pin's net, the trunk, the root's net and the two halves' nets. The nets from
a column buffer to its taps stay with the router, since the ECO sizes the
taps again. Each try ran the top's flow from the tree stage to the finish
stage on the release 1.1 placement, at 8 threads.

First, a scratch check on release 1.1's clock-tree database (not part of
the flow): with every other signal net marked special, global and detailed
routing took 1.5 s for the twelve nets of the tree (964 um of M6, 187 um of
M7, 207 vias, no violation). The whole route then ran with those nets
dont_touch and kept their M6 and M7 wires; one via stack at a column
buffer's input moved by 48 nm.

Tries
-----

a. The tree stage routes the nets alone and holds them with dont_touch, as
   above, with the trunk in four spans of 120 um. The halves' last buffers,
   sized on the held wires, came out BUFx24. The tree stage read the latest
   tap at 346.2 ps. After routing it read 404.7 ps and the taps 26.6 ps
   apart at SS: signal wires on the tracks next to the held root net put
   30 fF of coupling on it (10 fF at the tree stage, 40 fF after routing;
   total 40 and 70 fF). The ECO left 22.9 ps and a setup miss of 60.5 ps.

b. Two tracks on each side of every held run blocked by one 0.096 um wide
   keep-out, the trunk cut into the fewest spans of at most 220 um (three
   of 160 um, design review finding 4), and the halves sized for the
   earliest latest tap within 2 ps of the least spread. The tree stage read
   326.4 ps. After routing the taps were 75.2 ps apart and every held net
   had been routed again. The router's own check on the tree stage's
   database, with only the held nets in it, gave the reason::

     Violations left: 37 Metal Spacing on M6, 10 Metal Spacing on M7,
     4 Lef58EolKeepOut on M7, 4 Lef58SpacingEndOfLine on M7, ...

   A keep-out wider than the least width counts as wide metal, and the held
   wire at the least spacing beside it breaks the wide spacing, so the
   router took the held wires as faulty.

c. Each blocked track a keep-out strip of the least width (32 nm), stopping
   0.2 um short of the run's ends and of every other held run. The same
   check found no violation. After routing the latest tap read 365.3 ps and
   the spread 28.5 ps: the detailed router had moved parts of the held
   nets to make way, 25 jogs on the root's west branch between x = 226 and
   324 um, beside the router's logic. dont_touch alone does not hold a
   wire there. The ECO left 26.2 ps and a setup miss of 33.0 ps.

d. As c, with the held nets also marked special around every global and
   detailed route. A scratch route of try c's clock-tree database this
   way had kept every held net exactly, with no violation. In the flow the
   held nets came out of routing and the ECO as the tree stage drew them
   (the DEF's entries are equal).

Result
------

===========================  ========  ========  =======  =======  ============
try                          latest    spread    spread   setup    held nets
                             tap, SS   SS (ps)   FF (ps)  (ps)     after ECO
===========================  ========  ========  =======  =======  ============
release 1.1 (top run 21)     377.2     1.5       7.4      -11.7    routed anew
a, dont_touch                404.5     22.9      17.2     -60.5    unchanged
b, wide keep-outs            434.9     75.2      65.0              routed anew
   (after routing)
c, strip keep-outs           365.4     26.2      22.3     -33.0    partly moved
d, special around routes     339.7     3.6       2.7      -45.9    unchanged
===========================  ========  ========  =======  =======  ============

The taps and setup are the flow's tap report and final timing, on the
flow's extraction, after the ECO. Try d's setup miss is one path in the
router, from ``u_router.s0_request[2]`` to ``u_router.s1_gob_width[10]``
(TNS -48.2 ps): repair closed it in top run 26, which differs from this run
only in the grid. Try d's flow is the one that top run 26 keeps.

The tree stage's own reading of the held wires (326.4 ps) and the finished
top's (339.7 ps) differ by 13 ps: the taps' nets, the column nets and the
coupling that the keep-outs leave.

Not checked here: sign-off's extraction of the held tree, which the release
1.2 run reads. A scratch extraction of top run 26's final DEF with
OpenROAD's own extraction and the kit's cut resistances put the root's west
branch 4.1 ps slower than the flow's extraction does (29.4 against
25.3 ps), and every other held net within 1.4 ps.
