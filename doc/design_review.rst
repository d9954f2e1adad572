Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second round of cases followed on the same
plan. Each row gives the failing case, its severity, the fix that the design
now carries (or why there is none) and the test or run that covers it. No
requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Point-sampled footprints all need sector 0 of different lines, so one
       macro takes every return. A return held in a register marks its line
       complete, and the output reads that word before the held write lands
       and emits old data.
     - serious
     - Writes win. A return is written in the cycle after capture and its
       returned bit is set in that same cycle. The output reads ahead into a
       short queue in cycles when the macro is free.
     - ``sharing`` run
   * - 2
     - Two 2x2 footprints eight requests apart need sectors 0 and 1 of one
       line. The second shares the first's entry, the entry's mask becomes
       {0, 1} and each use emits both sectors.
     - serious
     - Each order slot carries its own 4-bit mask. The entry keeps the union
       only for fetching.
     - ``sharing`` run
   * - 3
     - A 300 x 20 texel copy of 4-byte texels at x = 5 straddles at every
       strip edge. If slice s+1 held its walk for slice s's record, each hop
       would cost 7 to 8 cycles and the rate would fall to 0.79.
     - serious
     - The receiving slice allocates and fetches its own part at once. The
       record merges into the live entry, and only the order slot waits.
     - ``straddle`` run
   * - 4
     - A copy 1024 bytes wide and 64 rows high from byte 16 has 16 strips.
       Slice 7's records for strip 8 wait for slice 0, which is still on
       strip 0, and the ring deadlocks at 16 line rows.
     - serious
     - Requests are dealt in bands of at most 8 line rows, and each receive
       queue holds 8 records. The ring model checks it, and finds the
       deadlock when either rule is dropped.
     - ring model; ``straddle`` run
   * - 5
     - Two core resets close together let an old return carrying epoch 0 be
       taken for a new line.
     - serious
     - No epoch bit. The cluster's reset also clears the memory system's
       returns, which the integration notes state. The return's ninth bit is
       the memory error flag.
     - ``core_reset`` run
   * - 6
     - Shifting a 0 through a reset synchronizer resets the rest of the chain.
     - serious
     - Reset synchronizers are the only asynchronously reset registers, stay
       out of the chains, and follow the reset pin while ``scan_en`` is high.
     - scan shift simulation (``make scan-sim``), every chain of both
       levels
   * - 7
     - A core reset in the middle of a commit leaves a half-built table that
       stays committed, and a request during a re-commit mixes old and new
       table entries.
     - serious
     - A core reset clears descriptors and tables. A commit holds
       ``req_ready`` low, drains the lookup, walks and acknowledges at the
       end. A request to an uncommitted descriptor is rejected.
     - ``commit`` run; ``core_reset`` run
   * - 8
     - ``rd7_data`` launches about 740 ps after the ``clk`` pin, so a budget
       counted from the pin cannot be met.
     - serious
     - Every port delay counts from the mean clock arrival at the registers,
       and slice budgets are corrected by each tap's arrival.
     - sign-off timing at the top (top run 13: setup met in both modes,
       hold 8.3 ps short at FF on 8 port paths, still open) and flat timing
       (top run 12: setup and hold met)
   * - 9
     - With a registered reset handed to the slices, their valid and ready
       outputs keep transferring two edges into reset, and a gated register
       misses the synchronous reset.
     - moderate
     - Each level has its own synchronizer. Every valid and ready output is
       forced low as the reset asserts, and every clock gate is open in
       reset.
     - ``core_reset`` run
   * - 10
     - A 1-row level uses only two macros, each read and written on every
       other sector, which caps the rate near 0.82.
     - moderate
     - Writes win and the output reads ahead. The specification states 750
       sectors per 1000 cycles for two-macro streams.
     - ``two_macro`` run
   * - 11
     - The slice's own cycles count inside the round trip, so 64 entries keep
       the rate only up to about 250 cycles, not 255.
     - moderate
     - Fixed by the second round's case 6 below.
     - ``workload`` run
   * - 12
     - Pin to tap is about 440 ps in RVT, and a slice's tree 200 to 270 ps,
       which passes the 600 ps insertion limit.
     - moderate
     - LVT clock buffers, with at most 380 ps to the taps and 200 ps inside a
       slice.
     - tap report (top run 13): 379.6 ps from the pin to the taps; flat
       timing (top run 12) reads 661.6 ps to the latest register, still open
   * - 13
     - Top registers clocked at the pair point arrive about 93 ps before the
       slice taps.
     - moderate
     - Four more taps, one at each column point, at the depth of the slice
       taps.
     - tap report (top run 13): twelve taps within 4.5 ps at SS and
       12.8 ps at FF
   * - 14
     - The macro's signal pins lie on a 46.8 um edge, not a short edge.
     - minor
     - The west macro column is mirrored so that both columns face the logic.
     - floorplan check (``make check-slice``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A commit that waits for an empty lookup never starts under one request
       every cycle, and ``reg_ack`` never comes.
     - serious
     - The commit lowers ``req_ready`` first, drains the requests already
       taken, walks and acknowledges. It never waits for traffic to stop.
     - ``commit`` run
   * - 2
     - Five identical requests over bytes 16 to 95 of one line row. Slice 0
       runs ahead and its record for request 5 matches request 1's live
       entry by address. Request 5's slot then waits for a record that is
       gone.
     - serious
     - Records pair with ``merge_in`` slots strictly in order, never by
       address. The address is compared only to report a mismatch.
     - ring model; ``sharing`` run
   * - 3
     - With one level shorter than its block, the array stride rounds to the
       shrunk level-0 block (512 bytes) or the descriptor's (16384 bytes).
     - moderate
     - The stride rounds to the descriptor's block code as written. The
       Interface specification works this surface as its example.
     - ``regs`` and ``random_array`` runs
   * - 4
     - Software rewrites a committed descriptor's base field by field, and a
       request in between mixes the new base with the old offsets.
     - serious
     - Fields are written into one staging descriptor, which a commit copies
       while the lookup is drained.
     - ``commit`` run
   * - 5
     - After a ``cfg_clk`` reset alone, the core finishes the old commit and
       its acknowledge completes a new write that was never performed.
     - serious
     - The core shows ``busy`` and ``done`` back to ``cfg_clk``. After a
       reset the port takes a new access only when both are low.
     - ``cfg_reset`` run
   * - 6
     - At a round trip of 255 cycles each entry is held 265 cycles, so 64
       entries give only 966 sectors per 1000 cycles, and a benchmark at 248
       cycles hides it.
     - serious
     - The tracker builds ``TRACKED_LINES + 4`` entries (62 at the chosen 58). The
       sustained workload runs at a round trip of ``4 * TRACKED_LINES - 1``.
     - ``workload`` run

Drop budget review
------------------

After release 1.0 one reviewer, with only the requirements, the plan and
the release figures, worked the drop budget through a proposed new share.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The drop was judged at the typical corner (0.70 V) while every target
       stands at SS (0.63 V): 15.8 mV at ``u_slice1`` is 2.26% of 0.70 V but
       2.51% of 0.63 V.
     - serious
     - The limits of both levels set the power corner to SS.
     - whole sign-off of both levels at SS (release 1.1 run)
   * - 2
     - A share of 0.5% in a slice and 2.5% at the top puts the headroom in the
       slice, whose drop is small, and leaves the top at 2.67% on 2.5%.
     - minor
     - 0.3% in a slice and 2.7% at the top, in proportion to the figures at
       SS, and the top's grid strengthened at its cause (design plan,
       Power).
     - top run 21: 1.78% and 1.91% at the top at SS
   * - 3
     - The drop stand-in types 1.5%, the top's configuration types each
       slice's typical 41.2 mW, and the plan, notes and grid scripts cite the
       old split.
     - minor
     - The top takes each slice's power from the slice's own run, the
       stand-in leaves ``make signoff`` and the pending list, and the
       documents follow the new share.
     - release 1.1 run (power check: each slice at its run's 39.45 mW)
   * - 4
     - The plan spoke of 75 um from a slice's cells to the top's straps,
       while the top's M6 straps land on the slice's M5 every 5.4 um.
     - minor
     - The plan speaks of one M5 strap pitch.
     - design plan, Power

Clock tree review
-----------------

For release 1.2 the H-tree's wires became the tree stage's own, and the
plan's Clocking section was rewritten with the spans, buffers, wire rule
and shares derived anew. One reviewer, with only the requirements and the
plan, worked that section through while the first try of the held tree
(top run 25a) ran. The plan and the flow took its findings before the
later tries.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The top's registers may lie 20 ps outside the slices' window on
       either side. 20 ps early and 20 ps late on a 70 ps window make
       110 ps of skew against 100.
     - serious
     - The top's registers must lie within 10 ps of the slices' window on
       each side, so 10 + 60 + 2 x 10 = 90 ps at most.
     - flat timing, clock skew over every sink of both levels at SS
   * - 2
     - The 20 ps said to be kept in hand on insertion is spent once the
       top's registers lie 20 ps after the slices' latest sink.
     - minor
     - The shares count the top's 10 ps on the late side, and the H-tree's
       share is 350 ps, set from the held tree: 350 + 225 + 10 = 585 ps
       (design plan, Insertion and skew).
     - flat timing, clock insertion at SS
   * - 3
     - The H-tree's margin against its share was 9 ps, not the 20 ps
       written.
     - minor
     - The plan gives the held tree's figure, 339.2 ps on the finished top
       against the share of 350 ps, which the tap report and flat timing
       judge.
     - top run 26 tap report; flat timing, latest tap
   * - 4
     - At most 160 um a span cuts the 481 um trunk into four spans of
       120 um, at the edge of the 5% band; three of 160 um sit at the
       optimum and save about 9 ps and a buffer.
     - minor
     - The script cuts each run into the fewest equal spans of at most
       220 um: three for the trunk.
     - top run 25 (tree stage: 326.4 ps against 346.2 ps with four spans)
   * - 5
     - On M7 the optimum lies at 173 um, so the first trunk span of 120 um
       down the margin lay 6.7% over the least delay.
     - minor
     - With three spans the margin's span is 160 um, inside M7's band.
     - top run 25
   * - 6
     - The span with the corner turns from M7 to M6, so not every held
       net is straight on one layer.
     - minor
     - The plan says so.
     - design plan, The tree's wires
   * - 7
     - No hold budget is written for the ring and strip ports between
       slices that share only the root.
     - minor
     - The slice's constraints keep every input 26 ps inside the slice for
       hold (0.10 x 258 ps of H-tree at FF, now 234 ps), and the plan now
       says so. Flat timing times each ring link at SS and FF.
     - flat timing, ring links at FF; slice sign-off hold
   * - 8
     - The slice's port budgets add 10% of about 500 ps of clock for the
       derates, where the new shares allow up to 550 ps.
     - minor
     - None: the faster tree brings the top's mean arrival below that of
       release 1.1, and both levels' sign-off judges the ports.
     - sign-off of both levels, port budgets
   * - 9
     - The boundary between the H-tree's share and the slice's is not
       defined, so the tap cell may count twice or not at all.
     - minor
     - Both shares meet at the slice's clock pin.
     - design plan, Insertion and skew
   * - 10
     - The grid stage runs before the tree stage, so holding the tree
       does not protect it from a change of the grid.
     - minor
     - The plan says that the grid can move the held tree only through
       the tree stage's own route. The variant of top run 21 that moved
       the tree by 18 ps was run again with the held tree.
     - top run 26 (the M8 pairs drawn at the grid stage)

Release 1.2 review
------------------

Read from the release 1.2 records and the plan; nothing was run for the
review itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan judges the clock limits and shares on the tree's own
       delays, while flat timing judged the latest tap derated against
       the H-tree's 350 ps share. On sign-off's SPEF the tap reads
       337.9 ps (354.8 ps derated), so make signoff failed on that line.
     - minor
     - Flat timing judges the spread and the latest tap on the tree's own
       delays, with the derated figures beside. The plan keeps what top
       run 27 found on sign-off's extraction of the held runs.
     - flat timing on sign-off's SPEF of release 1.2 (337.9 ps, pass)
   * - 2
     - The flow read the top's setup after its ECO at +1.6 ps where
       sign-off read +34.3 ps, and the path that varies between runs lies
       in the router, where ECO 1 lands.
     - minor
     - The ECO reads sign-off's parasitics of the start for its repairs.
     - ECO 1 run record, timing before and after
   * - 3
     - The clock limits should be judged derated, as sign-off's clock
       figures are read with the derates set.
     - not accepted
     - The specification's insertion and skew are the tree's own figures.
       The derates belong to the setup and hold checks, which credit the
       common path, and counted into latencies they make a sink read skew
       against itself. The derated figures stay printed beside.
     - flat timing, derated figures beside
   * - 4
     - The ECO's incremental routing can move the held tree at the west
       end, which shifts the arrivals that the hold between slices was
       closed on.
     - serious
     - The ECO routes only the nets that it changed, on M2 to M5, with
       every other net held special, and M6 to M9 are frozen layers.
     - frozen check (pass), ``make check-eco1-tree`` (pass), the tap
       report (missed by 0.3 ps, top run 28)
   * - 5
     - Repairing after detailed routing would leave a hold buffer
       unrouted, and no antenna repair followed the reroute.
     - serious
     - The ECO follows the round of the closing notes: repair before
       routing, antenna repair and routing until clean, then fill.
     - sign-off's routing, antenna and LVS checks of agu_top_eco1
   * - 6
     - All new flops on the core side's one leaf would triple its load.
     - serious
     - Each new flop takes the leaf of its own unit nearest to it, at most
       four on a leaf; one leaf buffer per unit is allowed where needed.
     - sign-off's electrical check; flat timing's skew over every sink
   * - 7
     - Term registers beside ``s2_reject`` would copy the reject
       comparators a second time onto the router's stage-1 nets.
     - serious
     - The terms replace ``s2_reject``. The ECO script also takes start
       nets of equal function, and puts the terms' OR on ``s2_reject``'s
       own output net, so only the read path of ERROR_INFO is copied.
     - ECO 1 run record: frozen figures, router paths before and after
   * - 8
     - The frozen placement item fails on swept cells, fillers and
       resized cells.
     - minor
     - The except list names them by group, each with its reason.
     - frozen check of agu_top_eco1
   * - 9
     - The chain nearest the new flops can be a ``cfg_clk`` chain.
     - minor
     - A new flop follows a flop of its own leaf of ``clk`` in that
       flop's chain.
     - scan shift through every chain; floorplan and scan check

ECO 1 review
------------

One reviewer read the requirements, the plan with its ECO 1 section and
the specification with ERROR_INFO, and worked cases through them before
the patch.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The outcome of a clearing write that meets a rejection was given by
       ``clk`` edge, which the host cannot see, so no port-level test could
       decide it.
     - serious
     - The specification gives the window of the core's perform edge
       between ``reg_req`` and ``reg_ack``, and the outcomes allowed
       before, inside and after it.
     - bench run regs: the clearing write swept over 11 offsets
   * - 2
     - "Only the first is held" contradicted "a rejection at the clearing
       edge wins" for rejections in consecutive cycles.
     - minor
     - The first rejection after the bit was last clear is held, and one
       at the clearing edge replaces it.
     - bench run regs: consecutive rejections, clearing sweep
   * - 3
     - After either reset, a clearing write that the core had taken before
       the reset changes what the first read returns.
     - minor
     - The specification says so for both resets.
     - not run: no bench case interrupts a clearing write with a reset
   * - 4
     - The round repaired and clocked the new flops before they had places.
     - serious
     - The plan places, clocks and stitches first, then repairs, then
       legalizes again.
     - ECO 1 edit stage
   * - 5
     - Resized start cells cannot be legalized with every start cell
       locked.
     - serious
     - Repairs run with every start cell dont_touch, so none is resized,
       and the bound on resized cells is 0.
     - frozen figures of agu_top_eco1
   * - 6
     - Destroying every wire of a changed net conflicts with frozen M6 and
       M7 wires.
     - serious
     - Changed nets are routed on M2 to M5. A net that needs M6 or M7
       would reduce the frozen layers to M8 and M9, with the held tree's
       nets kept equal.
     - ECO 1 route stage; frozen check
   * - 7
     - One leaf buffer for two trees, and the chain hops of a new leaf.
     - minor
     - One leaf buffer a unit, and its flops stitched as one segment.
     - frozen figures; scan shift
   * - 8
     - Nothing protected the tap nets from new wires beside them.
     - minor
     - Every unchanged net, the tap nets included, is held special while
       the ECO routes.
     - tap report against release 1.2's
   * - 9
     - Nets reused on random simulation could differ on rare inputs
       (a compare at equality).
     - minor
     - Only nets whose values mix ones and zeros are reused, and the
       edited netlist goes to the equivalence tool before routing.
     - sign-off's equivalence of the routed ECO with the patched RTL
       (pass); ``make equiv-eco1`` ended undecided (top run 28)
   * - 10
     - The bound on rerouted nets did not follow from its derivation.
     - minor
     - Derived again from the cells allowed, the swept cells and the
       shared nets.
     - frozen figures of agu_top_eco1

ECO 2 review
------------

One reviewer read the requirements, the plan with its ECO 2 section and
the specification's register port, commit, reset and ordering sections,
without the RTL, and worked cases through them at ``cfg_clk`` periods of
5 and 40 ns. The plan it read had the armed level but not yet the pending
level.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The port sees armed up to two ``cfg_clk`` cycles late. After a
       short core reset it raised a request on the armed of before the
       reset while the core had already armed again, so the core took the
       access; the port then saw the reset, lowered the request, and raised
       it again, and the core performed the same access a second time.
     - serious
     - The port shows the core a second level, pending, and the core holds
       an access as done until it sees pending low, not the request. A
       request lowered and raised while the core holds the access is not
       taken again, and the port completes it from done. The reviewer's
       access number was not needed.
     - bench run reg_reset: core resets swept over every ``clk`` cycle of
       an access, at 5 and 37 ns
   * - 2
     - After a ``cfg_clk`` reset the port could take an access on the
       synchronizer's reset values of busy and done.
     - none
     - Not a fault of the design: the port waits two cycles after its
       reset before it takes an access, so the synchronizer has refilled.
       The plan now says so.
     - bench run cfg_reset: an access in the first cycle after the reset
   * - 3
     - After a scan shift, a core reset that ends before the register port
       reset lets the port perform the access that the shift left in its
       flops.
     - moderate
     - The specification and the integration notes require both resets
       after a shift, the core reset ending no earlier than the register
       port reset.
     - document change only
   * - 4
     - The two-period rule for a read needs the core's read data to stay
       through the reset until the port has taken it.
     - moderate
     - The read data register has no reset, and the core performs nothing
       after a reset until the port's request has been low. The plan now
       says so.
     - bench run reg_reset: reads of STATUS with a reset swept over the
       acknowledge
   * - 5
     - "The fourth or fifth edge" does not tell a testbench which outcome
       to expect, and the plan did not say at which edge the request
       rises.
     - minor
     - The specification gives the outcome by window: performed again if
       ``rst_n`` falls before the fourth edge, not if it falls two
       ``cfg_clk`` periods after the fifth, either in between. The request
       rises at the edge that takes the access.
     - bench run reg_reset
   * - 6
     - ECO 1's plan says four new flops move a leaf's load by at most a
       fifth, which is false for its small leaves.
     - minor
     - The sentence now gives the leaves' sizes and the load they take.
     - document change only
   * - 7
     - ECO 2's rerouted-net bound counted removed registers where ECO 1's
       counts only swept gates, and the Clocking section still listed only
       request, busy and done as crossings.
     - minor
     - The bound follows ECO 1's rule, and the Clocking section lists the
       crossings and register count after ECO 2.
     - frozen figures of agu_top_eco2
