run,what,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,GR overflow,router DRC,cell area um2,note
slice_00,cell count at TRACKED_LINES 60 58 56 48,synthesis,,,,,,,24678 / 23883 / 23346 / 21319 cells; 58 nearest 24000
place_01,first real-RTL slice placement without setup repair,place,-100.0,-51800.0,,0,,,timing-driven placement alone
place_02,slice placement with setup repair,place,0.0,0.0,,0,,5106.5,30583 cells; utilization 55.6%; drop 0.69%
place_03,top placement on the placed slice's views,place,0.0,0.0,,0,,4842.1,30511 cells; drop 2.7% before the bump plan
slice_01,SRAM clocks on leaf nets,cts,-102.5,-1123.7,1.8,,,5529.1,5087 hold buffers; one leaf at 99 ps slew
slice_02,own SRAM clock buffers and delay cells,cts,-96.6,-1344.5,1.5,,,5303.9,2521 hold buffers (3.7% of cell area)
slice_03,repair holds the reset paths only,cts,-91.7,-486.1,1.6,,,5397.7,all failing ends rst_n to outputs
slice_04,first route,route,-88.3,-453.6,5.3,0,0,5592.7,timing read without extracted wires
slice_05,route and ECO on extracted wires,finish,-51.5,-225.2,7.5,0,0,5752.9,signoff timing: -3.0 ps setup (rst_n to err)
slice_06,signoff timing and sdc,signoff --only,-3.0,-7.4,12.0,,,,signoff figures; sdc failed on missing port entries
slice_07,reset tree bypass ECO,eco,-86.7,-422.3,7.1,,0,,worse than -74.1 before it; taken out
slice_08,repair and tree settings,route,-76.6,-355.5,5.9,0,0,,no gain over -74.1 of the same netlist; not adopted
slice_09,first whole sign-off,signoff,-21.3,-58.1,12.3,0,0,5482.4,signoff figures; fails: slack crossings structure bench coverage mutants gatesim record
slice_09b,second whole sign-off with --record,signoff,-21.3,-58.1,12.3,0,0,5482.4,slack and crossings open; bench family failed only on stale pending rows
slice_10,reset bypass as AND-OR (RTL),finish,26.2,0.0,7.7,0,0,5569.9,layout tool figures; rst_n paths +543.7 ps
slice_10s,run 10 in sign-off (slack crossings clocks electrical),signoff --only,66.9,0.0,12.9,,,,all four pass; mean clock arrival 200.7 ps
slice_11,tree at 50 ps slew with BUFx6f to BUFx16f,finish,19.1,0.0,7.1,0,0,5522.1,sign-off slack and clocks pass: setup +64.0 ps hold +12.0 ps arrival 190.2 ps
slice_12,final layout in sign-off (logic timing layout decks),signoff --only,64.0,0.0,12.0,0,0,5468.3,21 checks pass; arrival 190.2 ps; power 41.5 mW; drop 0.16%
slice_12w,final layout whole sign-off with --record,signoff,64.0,0.0,12.0,0,0,5468.3,SIGNOFF PASS: 27 passed
slice_13,TRACKED_LINES 58 (RTL),finish,19.4,0.0,7.6,0,0,5360.2,layout tool figures; not yet held by sign-off
top_01,H-tree against the routed slice views,htree,,,,,,,taps 1.4 / 0.9 ps apart at SS / FF; slowest 317.5 ps; 702.9 ps against the placed abstract
top_02,top trees balanced to the slices' insertion,cts,-511.0,-25531.5,-36.4,,,5738.4,trees within 10 ps of the slices; 6293 hold buffers (8.5%)
top_03,grid and bumps for the spine's drop,place,,,,,,,drop at placement 2.74 to 1.43% (VDD); routed top 2.12%
top_04,first route,route,-450.8,-308454.2,-42.7,,0,7001.0,H-tree at least width: slowest tap 423.2 ps; taps 23.3 ps apart
top_05,taps evened out on extracted wires,finish,-525.4,-341749.7,1.2,,0,7096.4,taps 3.6 ps apart; 16518 hold buffers (18.1%); layout tool figures
top_06,denser grid and taps at global route,route,,,,,,,not adopted: slowest tap 498.5 ps at global route; drop 1.33%
top_07,flat timing of both levels,finish,-203.6,,5.4,,,,flat in OpenSTA: hold met at SS and FF in both modes; ring links +74.9 ps hold at FF
slice_13w,whole sign-off at TRACKED_LINES 58,signoff,43.1,0.0,12.7,0,0,5306.4,SIGNOFF PASS: 27 passed; utilization 57.2%
slice_14,outline fixed at 53% of the placed cells,finish,0.0,0.0,,0,0,5335.0,placed 51.3% and routed 53.7%; layout tool figures
slice_15,rd ret sec budgets +60 ps (whole sign-off with --record),signoff,23.8,0.0,12.1,0,0,5339.8,SIGNOFF PASS: 27 passed; utilization 54.0%
top_09,scan_in setup false in func; strip_valid from its register; trees at the slices' mean,cts,-66.9,-10038.0,,,,,route stopped on a tap grown over a tap cell
top_10,slice run 15 views with a 20.52 um spine,eco,-671.8,-989382.0,-57.2,0,2914,,ECO route kept 2914 violations over the router; extraction refused the layout
top_11,spine 30.24 um,finish,0.1,0.0,0.1,0,0,,sign-off timing: setup +0.1 ps SS and hold +0.1 ps FF; 82 SE pins over slew; taps 35.6 ps apart
top_12,tree halves balanced in the ECO; flat timing,finish,24.2,0.0,11.7,0,0,6176.0,flat figures; taps 5.0 / 13.2 ps; insertion 661.6 ps; skew 175.5 ps; hold buffers 16.2%
top_13,chains restitched by clock leaf; scan enable tree at BUFx6f,finish,12.8,0.0,-8.3,0,0,5580.0,sign-off timing; slew passes; hold buffers 8.5%; taps 4.5 / 12.8 ps
slice_15w,run 15 layout rebuilt in the project build folder (whole sign-off with --record),signoff,23.8,0.0,12.1,0,0,5339.8,SIGNOFF PASS: 28 passed with the outline goal
top_13w,whole sign-off of run 13 after slice run 15w (with --record),signoff,12.8,0.0,-8.3,0,0,5580.3,SIGNOFF OPEN: 27 passed; open ir and slack (pending); drc 0 judged markers
slice_16,inputs' hold budget -48 ps and outputs' +26 ps,finish,-72.9,-27609.9,-21.4,,,,layout tool's reading; failed: hold cells on the ready nets took the setup
slice_17,SRAM clock buffers at the level nearest the registers' mean,signoff,45.1,0.0,11.8,,0,5288.5,whole sign-off: all pass but record; utilization 53.8%
top_14,top on slice 17 with two more M8 pairs over the spine,finish,-83.6,-35474.8,0.8,523,,24181.6,layout tool's reading; taps 411.5 ps after the ECO
top_15,top on slice 17 without the M8 pairs,signoff,-38.3,,-2.5,,,,sign-off slack and ir only; ready ports miss; drop 2.26 / 2.24%
slice_18,inputs' hold budget -26 ps,finish,-30.7,-111.9,1.1,,,,layout tool's reading; utilization 54.1%
top_17,top on slice 18,signoff,-56.2,,10.8,,,,sign-off slack only: hold met; setup misses on 33 ready ends
slice_19,inputs' hold budget -16 ps,finish,-35.1,,2.8,,,,layout tool's reading; utilization 54.1%; its top stopped at the tree
slice_20,ready inputs reach only their port's output registers (RTL aec8559); inputs' hold budget -26 ps,signoff,28.3,0.0,11.4,,0,5272.3,release run: SIGNOFF PASS; utilization 53.7%
top_19,top on slice 20,signoff,22.0,0.0,6.0,,0,,sign-off slack only before the release run; flat insertion 576.9 ps and skew 58.6 ps
slice_21,tests for the surviving mutants (tracker full, reset on drained strip queue),bench,,,,,,,mutants 28 of 30 (93.3%) and 17 of 20 (85%) as before; survivors argued in the record
top_20,ring links timed flat on the layouts of top run 19,flat timing,56.7,,11.4,,,,each link's worst: setup +301.0 ps at SS and hold +100.5 ps at FF
top_21a,M8 pairs every 8.3 um and four M9 straps a column over the whole die at the grid stage,finish,-23.7,-3583.1,,,,24181.6,layout tool's reading; taps 402.0 ps after the ECO; dropped
top_21e,M8 and M9 as in top_21a drawn in a grid of each slice's own at the grid stage,route,,,,,,,latest tap 391.4 ps after routing; cut the top's M8 and M9 straps and pins at the slices; dropped
top_21b,M8 over slice rows and four M9 straps a column at the grid stage,route,,,,,,,latest tap 404.7 ps after routing; dropped
top_21c,M8 over slice rows at the grid stage,route,,,,,,,latest tap 396.1 ps after routing; dropped
top_21d,four M9 straps a column at the grid stage,route,,,,,,,latest tap 382.7 ps after routing; dropped
top_21,two more M8 pairs over each slice row after routing,signoff,22.0,0.0,6.0,,0,5729.6,sign-off drop at SS 1.78 / 1.91% (2.67 / 2.64% before); routing and taps those of top run 19
release_1_1,make signoff from a clean checkout with the lock compared (slice run 20; top run 21),signoff,22.0,0.0,6.0,,0,5729.6,SIGNOFF PASS at both levels and in both release runs; own checks pass
top_23,H-tree wires drawn on M6/M7 at 0.16 um before routing (scratch on the release 1.1 clock-tree database),detailed route,,,,,37,,ordinary wires with dont_touch all routed again; as special wires all kept (37 violations from two drawn nets on one track)
top_24,clock and flat timing on the flow's and on sign-off's extraction of both levels (release 1.1 layouts),flat timing,40.5,,4.1,,,,sign-off's SPEF: taps 20.4 ps apart at SS (1.5 on the flow's) and latest 401.6 ps derated; htree_root_clock's 157 um west run is one lumped 1869-ohm section
top_25a,H-tree routed alone at the tree stage and held by dont_touch,finish,-60.5,,3.3,,0,,taps after routing 404.7 ps latest and 26.6 ps apart: 30 fF of coupling from signals beside the held root net
top_25b,held tree with wide keep-outs beside it and three trunk spans,route,,,,,0,,held nets routed again: 57 spacing and end-of-line faults between held wires and the keep-outs; taps 75.2 ps apart
top_25c,held tree with least-width keep-out strips,finish,-33.0,,,,0,,detailed router moved held wires to make way (25 jogs on the root's net); taps 26.2 / 22.3 ps apart
top_25d,held tree marked special around every global and detailed route,finish,-45.9,-48.2,2.5,,0,,held nets unchanged through routing and ECO; taps 339.7 ps latest and 3.6 / 2.7 ps apart
top_26,as top_25d with the M8 pairs over the slice rows at the grid stage,finish,1.6,0.0,3.3,,0,,taps after routing within 0.3 ps of top_25d; 339.2 ps latest and 2.6 / 2.4 ps apart after the ECO
release_1_2a,make signoff from a clean checkout of 0b353f6 (slice run 20; top run 26),signoff,,,,,0,,slice SIGNOFF PASS (28; release run 30); top electrical FAIL: scan_out[8] meets logic with no port buffer; stopped before drc
release_1_2b,make signoff from a clean checkout of e4cf171 (ECO port buffers on scan_out 8 and 9),signoff,34.3,0.0,10.3,,0,,slice SIGNOFF PASS (28); top: every finished check passed; drc not finished when the session stopped; flow flat insertion 541.6 ps
release_1_2c,make signoff from a clean checkout of 2224ff8 (slice run 20; top run 26 with ECO port buffers),signoff,34.3,0.0,10.3,,0,5186,slice SIGNOFF PASS (28; release 30); top SIGNOFF PASS (29; release 31); own checks pass but flat func SS latest tap 354.8 ps derated against 350 on sign-off's SPEF
top_27,release 1.2 tree read on sign-off's extraction of the DEF as is and with held runs in 16 / 4 / 1 um pieces,analysis,,,,,,,latest tap 337.9 / 325.6 / 324.7 / 329.0 ps without derates; flow 323.0; one RC section per routed shape
top_28a,ECO 1 first edit: every changed cone copied (160 gates),edit,-450.5,,1.5,,,,req_ready_q's copied adder chain; 239 hold buffers at the flow's 5 ps margin
top_28b,ECO 1 with s2_reject replaced by its terms' OR; changed nets alone routed,route,,,,,DRT-0073,,nine new pins without access under held M1/M2 wires
top_28c,ECO 1 with the access nets kept for the router to move,route,-79.0,,3.4,,0,,stage reading; 30 ps worse than routing them anew
top_28,ECO 1 final: 446 cells added; sign-off of agu_top_eco1,signoff,32.8,0.0,10.9,,0,5239,SIGNOFF FAIL (29 passed): goals cells_added 446/245 and nets_rerouted 1437/941; record row missing; flat flow setup +43.8 hold +10.9; taps up to 0.2 ps earlier
top_29,ECO 1 with its stages reading timing by tables alone; no second round,route,33.5,0.0,8.3,,0,,cells added 199 (bound 245); nets rerouted 890 (941); sign-off --only: setup +31.4 SS hold +10.9 FF; taps +0.3 ps on sign-off's SPEF
top_29a,top_29 with M5 blocked under the held M6 runs while routing,route,33.5,,8.3,,2253 lines,,scratch try; taps up to 0.6 ps earlier on the flow's extraction; not kept
release_1_3,make signoff from a clean checkout of ed8ef86 with ECO 1; release run of agu_top_eco1,signoff,31.4,0.0,10.9,,0,5212,all three SIGNOFF PASS (28/29/30); release run 31 passed; own checks pass; taps +0.3 ps open
top_30a,ECO 2 with the armed level; changed cones rewired (36 cells),route,33.2,0.0,10.9,,,,sign-off --only: cells added 36 (45); removed 24 (24); nets rerouted 220 (223)
top_30b,ECO 2 with the pending level after the review,route,30.7,0.0,5.3,,,,nets rerouted 272 over 258; a level-table clock net routed again for access took hold at FF to +5.3 ps
top_30c,top_30b with keep-outs over clock nets' M1 and M2,route,31.8,0.0,10.9,,,,nets rerouted 260 over 258; 148 access nets; no clock net among them
top_30d,top_30b with keep-outs over every net's M1 and M2 near the new cells,route,30.8,0.0,10.2,,,,nets rerouted 125 (258); no access net; scan chain 9 looped (scan shift failed)
top_30,ECO 2 final: scan inputs left out of the rewiring,route,30.6,0.0,10.3,,0,,cells added 47 (58); removed 27 (27); nets rerouted 125 (258); scan shift passes; equiv and crossings pass
release_1_4,clean checkout of f881929: layouts; slice whole run; ECO 2 record and release runs; released tops without drc,signoff,30.6,0.0,10.3,,0,5215,agu_slice PASS 28; agu_top_eco2 release PASS 31; agu_top 29 and agu_top_eco1 30 passed (drc not run); own checks pass on all tops
