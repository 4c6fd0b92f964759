Runs
====

Each row is one run of the flow. Up to place-80k, WNS, TNS and hold are
placed timing at SS with ideal clocks, scan flops, clock gates, 5% OCV and the
setup and hold uncertainty, from ``build/flow/reports/placed_timing.txt``, and
overflow is the global placer's final overflow. From cts-80k on, clocks are
propagated, hold is the worse of SS and FF, and overflow is the global
router's, from the stage's own report in ``build/flow/reports``. Area is the
design area with the 22 macros (12,470 um2), and cells are the placed
instances with taps, without macros.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - stage reached
     - clk_core WNS (ps)
     - clk_link WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - synth-24
     - 96,038
     - synthesis
     -
     -
     -
     -
     -
     -
     - 11,521 (cells)
     -
     - first_synthesis.rst
   * - synth-24b
     - 97,076
     - power grid
     -
     -
     -
     -
     -
     -
     - 11,621 (cells)
     -
     - none, a trial of the floorplan stages
   * - place-94k
     - 93,923
     - detailed placement
     - +0.3
     - +495
     - 0
     - +29.4
     - 0.099
     - not routed
     - 25,034
     - 101,220
     - place_94k.rst
   * - early-1 to early-3
     - 93,923
     - early sign-off
     -
     -
     -
     -
     -
     -
     -
     -
     - constraints_early.rst
   * - synth-banks
     - 85,828
     - synthesis
     -
     -
     -
     -
     -
     -
     - 10,725 (cells)
     -
     - none, overtaken by synth-85k
   * - place-85k
     - 85,592
     - detailed placement
     - +0.5
     - +494
     - 0
     - +19.2
     - 0.098
     - not routed
     - 24,499
     - 92,356
     - place_85k.rst
   * - abc-delay
     - 85,938
     - detailed placement
     - +3.5
     - +487
     - 0
     - +19.0
     - 0.098
     - not routed
     - 24,535
     - 92,720
     - abc_area.rst
   * - abc-area
     - 88,348
     - detailed placement
     - -11.3
     - +513
     - -49.6
     - +19.0
     - 0.099
     - not routed
     - 24,621
     - 95,404
     - abc_area.rst
   * - synth-85k-b
     - 85,649
     - chain stitching
     -
     -
     -
     -
     -
     -
     - 10,716 (cells)
     -
     - none, overtaken within its CI run by synth-81k
   * - place-80k-a
     - 80,687
     - detailed placement
     - +3.4
     - +488
     - 0
     - +19.0
     - 0.099
     - not routed
     - 24,265
     - 87,441
     - none, overtaken by place-80k
   * - place-80k
     - 80,774
     - detailed placement
     - +2.7
     - +496
     - 0
     - +19.0
     - 0.099
     - not routed
     - 24,267
     - 87,518
     - place_80k.rst, repeated from an empty build folder on the frozen RTL
       with the same figures
   * - cts-80k
     - 80,774
     - clock trees, setup and hold repair
     - +5.2
     - +475
     - 0
     - +2.5 (FF)
     -
     - not routed
     - 24,802
     - 92,285
     - cts_80k.rst
   * - route-80k
     - 80,774
     - global routing; detailed routing running (55,509 violations after
       its first pass)
     - -30.1
     - +335
     - -637
     - +1.9 (FF)
     - 0
     - not finished
     - 25,193
     - 95,573
     - route_80k.rst
   * - route-82k
     - 81,722
     - global routing; detailed routing stopped at 318 violations after its
       thirteenth pass
     - -0.7
     - +367
     - -1.2
     - -19.6 (FF)
     - 0
     - 318 after 13 passes
     - 25,322
     - 96,935
     - route_82k.rst
   * - trial-routability
     - 81,722
     - detailed routing, first pass; routability-driven global placement,
       not adopted
     - +6.8
     - +390
     - 0
     - +2.7 (FF)
     - 0
     - 54,481 after the first pass
     -
     -
     - trial_routability.rst
   * - route-screen
     - 81,722
     - sign-off of the routed GDS (the detailed route; the ECO route did
       not work), all three modes at SS, TT and FF
     - -99.7
     - +411
     - -13,480
     - -30.9 (shift, SS)
     - 0
     - 26 after 12 passes; 54 DRC markers
     - 25,324
     - 97,067
     - route_screen.rst
   * - slew-trial
     - 81,722
     - detailed placement of route-screen's stitched database with the test
       pins freed during repair, constant nets tied and SS, TT and FF loaded;
       pins over the slew limit 2 / 0 / 0 at SS / TT / FF (13,771 / 13,764 /
       13,766 before)
     - +1.4
     -
     - 0
     -
     -
     - not routed
     - 24,698
     -
     - correlation.rst
   * - rc-fit
     - 81,722
     - route-screen's final database: the flow's placement and global-route
       estimates against sign-off's extraction, path by path, and a per-layer
       fit of R and C over 92,009 nets
     -
     -
     -
     -
     -
     -
     -
     -
     - correlation.rst
   * - tree-trial
     - 81,722
     - clock trees, test-mode hold and global route on route-screen's
       placement with the shorter clk_core tree; insertion 336.2 ps, skew
       76.9 ps at the tree stage (placement estimate)
     - +0.4
     -
     - 0
     - +9.8 (FF)
     - 0
     - not routed
     -
     -
     - closure_1.rst
   * - grid-trial
     - 81,722
     - the new power grid on route-screen's placement and power; static drop
       1.9% (VDD) and 1.7% (VSS) by the project's own analysis, kit deck on 15
       windows with stock classes only; global route with the channel lanes
     - +8.3
     -
     - 0
     -
     - 0
     - not routed
     -
     -
     - plan.rst, Power
   * - closure-1
     - 81,473
     - sign-off of the routed GDS (the detailed route; the ECO route has not
       yet run to its end), all three modes at SS, TT and FF
     - +5.0
     - met
     - 0
     - -13.7 (shift, FF)
     - 0
     - 440 after 12 passes; 30 DRC markers, 48 shorts
     - 25,182
     - 97,064
     - closure_1.rst
   * - closure-2
     - 84,915
     - sign-off of the routed GDS of the RTL of b300971 (the detailed route;
       the ECO stages left out by FINAL_FROM), all three modes at SS, TT
       and FF
     - -51.2
     - met
     - 158 (12 endpoints)
     - -22.1 (shift, FF)
     - 0
     - 1,729 after 12 passes; 119 DRC markers, 68 shorts
     - 25,623
     - 102,061
     - closure_2.rst
   * - ci-d0e51f3
     - 84,915
     - CI (.ci/run) on a clean clone with an empty HOME, with the placement
       stage's screens from a first global route: passed in 27 min 48 s,
       beside closure-2's sign-off run
     -
     -
     -
     -
     -
     -
     -
     -
     - none
   * - release-1.0
     - 84,915
     - sign-off of the routed GDS of 1bef2dd from an empty build (the
       detailed route; the ECO route left out by FINAL_FROM), all three
       modes at SS, TT and FF
     - +17.6
     - met
     - 0
     - -6.0 (FF, every mode)
     - 0
     - 26 after 12 passes; 0 DRC markers, 4 shorts
     - 25,641
     - 102,179
     - release_1_0.rst
   * - closure-3
     - 84,915
     - ECO route of the RTL of b300971 with the placement screens (detailed
       route and ECO stages at d5d7b7a, ECO route at 1bef2dd); the final
       stage and sign-off did not run, the build was lost
     - +1.1 (global route)
     -
     -
     - +10.0 (global route, FF)
     - 0
     - 18 after detailed routing's 12 passes, 0 after the ECO route's 12
     -
     - 96,566 without taps (global route)
     - closure_3.rst
   * - closure-4
     - 84,915
     - sign-off of the routed GDS of 130014b from an empty build (the
       detailed route, FINAL_FROM), all three modes at SS, TT and FF
     - +19.2
     - met
     - 0
     - -1.6 (FF, 1 endpoint, every mode)
     - 0
     - 0 within 16 passes; 0 DRC markers, 0 shorts
     - 25,760
     - 103,478
     - closure_4.rst
   * - closure-4-eco
     - 84,915
     - closure-4's ECO stages and ECO route of the whole block; slack,
       electrical, routing and lvs of sign-off only, on a final stage run
       by hand
     - +12.6
     - met
     - 0
     - +5.5
     - 0
     - 21 after the ECO route's 12 passes; 10 shorts
     -
     -
     - closure_4.rst
   * - tree-trials-5
     - 84,915
     - the clock tree stage on closure-4's detailed placement with the tree
       builder's wire repair buffer taken out: branch buffer moved to its
       leaves (committed), left in place, or moved halfway; clock tree check
       on placement estimates: clk_core insertion 347.7, 387.2 and 360.9 ps
       (closure-4's stage 360.3 ps)
     - +2.7, +3.6, +3.0 (tree stage)
     -
     -
     -
     -
     -
     -
     -
     - closure_5.rst
   * - closure-5
     - 84,915
     - sign-off of the routed GDS of 559b150 from an empty build, final
       database the ECO route (the default FINAL_FROM), all three modes at
       SS, TT and FF
     - +22.7
     - met
     - 0
     - +7.5 (FF, every mode)
     - 0
     - 0 after detailed routing and 0 after the ECO route, each within 16
       passes; 0 DRC markers, LVS clean
     - 25,761
     - 103,469
     - closure_5.rst
   * - eco-slew-6
     - 84,915
     - the func ECO stage on closure-5's detailed route with the slew margin
       at 20% instead of 5%: 185 slew violations, 261 buffers in 148 nets,
       59 cells resized, 0 routed cells moved; both of closure-5's slew nets
       buffered
     -
     -
     -
     -
     -
     -
     -
     -
     - closure_6.rst
   * - tree-trials-6
     - 84,915
     - four variants of the clock tree stage on closure-5's detailed
       placement (leaf drivers to their bounding box, branch buffers of
       levels 1 to 4 or 3 and 4 to their loads, root buffer halfway); clock
       tree check on placement estimates: clk_core insertion 350.3, 346.3,
       343.8 and 365.2 ps (closure-5's stage 347.7 ps); none committed
     -
     -
     -
     -
     -
     -
     -
     -
     - closure_6.rst
   * - clock-layers-6
     - 84,915
     - global routing of closure-5's capture-hold database with the clock
       trees' branches on M6 and M7 instead of M4 to M7; clk_core latest sink
       360.5 ps against 374.5 ps of the global route's estimate, mean 330.0
       against 338.8 ps
     - -24.1 (before repair; -100.7 on M4 to M7)
     -
     -
     -
     -
     -
     -
     -
     - closure_6.rst
   * - closure-6
     - 84,915
     - sign-off of the routed GDS of aaf3c04 from an empty build (the
       clock trees' branches on M6 and M7, ECO slew margin 20%), final
       database the ECO route, all three modes at SS, TT and FF
     - +17.1
     - met
     - 0
     - +6.9 (FF, every mode)
     - 0
     - 0 after detailed routing and 0 after the ECO route, each within 16
       passes; 0 DRC markers, LVS clean
     - 25,785
     - 103,760
     - closure_6.rst
   * - eco-chain-6
     - 84,915
     - the ECO stages of d23c187 (test pins freed for the slew repair) on
       a copy of closure-6's build folder: 173 slew nets at the 20% margin,
       249 buffers, the chain 11 input net among them; ECO route 0
       violations; final stage, views and the whole sign-off in that copy:
       SIGNOFF PASS, no pin over the slew limit (worst 292.6 ps at SS); not
       a run of record (stage keys made by path substitution)
     - +16.6
     - met
     - 0
     - +5.6 (FF)
     - 0
     - 0 after the ECO route; 0 DRC markers, LVS clean
     -
     -
     - closure_6.rst
   * - closure-7
     - 84,915
     - sign-off of the routed GDS of 36c6f5b from an empty build (the ECO
       stage of d23c187 with the test pins freed for the slew repair), final
       database the ECO route, all three modes at SS, TT and FF: SIGNOFF
       PASS, run of record
     - +16.6
     - met
     - 0
     - +5.6 (FF, every mode)
     - 0
     - 0 after detailed routing and 0 after the ECO route, each within 16
       passes; 0 DRC markers, LVS clean
     - 25,785
     - 103,769
     - closure_7.rst
   * - rebuild-1.1
     - 84,915
     - ``make layout views`` of 36c6f5b (release 1.1) from a clean checkout
       with an empty build, for the release's clock figures at TT and FF and
       its area by class: every stage repeated closure-7, the detailed route
       and the ECO route falling to 0 in the same passes
     - +16.6
     - met
     - 0
     - +5.6 (FF)
     - 0
     - 0 after detailed routing and after the ECO route
     - 25,785
     - 103,769
     - clock_trees.rst, closure_7.rst
   * - ci-436abd8
     - 84,915
     - CI (.ci/run) on a clean clone with an empty HOME, with the spare
       cell flow and the checks at three corners: passed in 29 min 21 s,
       beside rebuild-1.1's ECO stages
     -
     -
     -
     -
     -
     -
     -
     -
     - none
   * - release-1.2
     - 84,915
     - sign-off of the routed GDS of 375a0c0, the base with spare cells,
       from an empty build, final database the ECO route, all three modes
       at SS, TT and FF: SIGNOFF PASS and the release bars passed, run of
       record of release 1.2
     - +16.4
     - met
     - 0
     - +5.2 (FF, every mode)
     - 0
     - 0 after detailed routing and 0 after the ECO route, each within 16
       passes; 0 DRC markers, LVS clean
     - 26,180
     - 106,017
     - release_1_2.rst
   * - spare-trial
     - 84,915
     - the spare groups of the base after release 1.1 (155ede8), through
       detailed routing: 71 groups, 1,917 cells, every spare within 3.5 um
       of its site; no overflow, one 5 um bin at 0.91 of the horizontal
       tracks
     - +7.6 (global route)
     - met
     - 0
     - +9.6 (global route, FF)
     - 0
     - 0 after passes 0 to 16 of detailed routing (rebuild-1.1: 0)
     - 25,986
     - 105,582
     - spare_trial.rst
   * - fault-bench
     -
     - bench, coverage and mutants on the RTL mends after release 1.2
       (commit 2484bc3): 18 of 18 bench items, 98.44% of lines and 97.85%
       of branches, 93.3% and 95% of mutants
     -
     -
     -
     -
     -
     -
     -
     -
     - fault_bench.rst
   * - mend-1
     - 86,492
     - the RTL mends after release 1.2 (faefaf9, then 2484bc3 with the same
       RTL and flow) from an empty build: detailed routing, then the ECO
       func stage stopped by its guide check (one pin of a changed net
       without a guide)
     - +15.5 (detailed route, extracted)
     - met
     - 0
     - +3.6 (detailed route, extracted); +8.2 (global route, FF)
     - 0
     - 27 after passes 0 to 16 of detailed routing, in one cluster
     - 26,302 (global route)
     - 106,693 (global route)
     - mend_1.rst
   * - mend-2
     - 86,492
     - run mend-1's detailed route taken on through the ECO stages of
       fd3b21e (a resized cell guided from its old site taken back; cells
       around the 27 violations spread), a route repair (cab2ab9) and a
       threshold swap (38bdafe) to sign-off: SIGNOFF FAIL on routing, drc,
       lvs, slack and electrical
     - +19.9 (sign-off, func, SS); -37.2 after the ECO route (extracted),
       before the threshold swap
     - met
     - 0 (sign-off)
     - -3.2 (sign-off, shift, FF, one endpoint); +5.9 in func at FF
     - 0 (mend-1)
     - 8 after passes 0 to 16 of the ECO route; 0 in the route repair's
       count, about 23,000 in sign-off's routing check; 318 pins over the
       slew limit at SS
     - 26,178 (sign-off)
     - 101,599 (sign-off)
     - mend_2.rst
   * - screen-50
     - 86,492
     - commit 6e1dec6 with the placement's density screens at 50% (not
       committed), from an empty build through global routing: the fullest
       bin 0.92 (mend-1: 0.95 at the spot of its detailed routing
       violations, now 0.8), 1 bin over 0.9
     - -21.7 (global route, 14 endpoints)
     - met
     - -188.7
     - 0.0 (global route, FF)
     - 0
     -
     -
     -
     - screen_50.rst
   * - mend-3
     - 88,145
     - commit 90fe456 (the first form of the ring hold) from an empty build
       with up to 24 router passes: stopped in pass 13 of detailed routing;
       ring control 21,111 cells, 15 bins over 0.9 at global routing
     - -31.7 (global route, 10 endpoints)
     - met
     - -278.7
     - +8.8 (global route, FF)
     - 0
     - 488 after pass 12 of detailed routing (mend-1: 71)
     - 26,505 (global route)
     - 108,597 (global route)
     - mend_3.rst
   * - screen-85
     - 88,145
     - commit 90fe456 with density screens over the first pass's bins over
       0.85 in place of 0.9 (not committed), 3 threads, through global
       routing: 95 bins over 0.9, the fullest 1.30 in the core's south-west
       corner
     - -1,425.3 (global route, 312 endpoints)
     - met
     - -45,679.6
     - -9.5 (global route, FF)
     - 0
     -
     -
     -
     - screen_85.rst
   * - mend-4
     - 86,107
     - commit 50b3a4b (the rebuilt ring hold; clone of 33482c8) from an empty
       build with up to 24 router passes: stopped in pass 9 of detailed
       routing; 8 bins over 0.9 at global routing, the fullest 1.04
     - -12.0 (global route, 3 endpoints)
     - met
     - -17.1
     - +1.0 (global route, FF)
     - 0
     - 2,087 after pass 8 of detailed routing (mend-1: 377), nearly all on
       ring control's nets around the density screen
     - 26,314 (global route)
     - 106,358 (global route)
     - mend_4.rst
   * - footprint
     - 86,107
     - commit b146b7a with each 5 um bin where ring control held half the
       cell area in the first pass screened at 80% (not committed), through
       global routing: 11 bins over 0.9, the fullest 1.03
     - -82.2 (global route, 35 endpoints)
     - met
     - -1,273.8
     -
     - 0
     -
     -
     -
     - ring_room.rst
   * - route-relief
     - 86,107
     - commit b146b7a with less track capacity at global routing around the
       first route's bins over 0.85 (not committed): the router was still
       removing overflow after 23 extra iterations, and was stopped
     -
     -
     -
     -
     - not reached
     -
     -
     -
     - ring_room.rst
   * - rounds
     - 86,107
     - commit b146b7a with density screens from up to three rounds of
       placement and global routing (not committed), through global
       routing: 17 bins over 0.9, the fullest 1.05
     - -42.5 (global route, 15 endpoints)
     - met
     - -330.0
     -
     - 0
     -
     -
     -
     - ring_room.rst
   * - padding-4
     - 86,107
     - commit b146b7a with four sites of padding beside OA33x2 (not
       committed), through global routing and the first pass of detailed
       routing: 8 bins over 0.9, the fullest 1.04; stopped in the second
       pass
     - +4.6 (global route)
     - met
     -
     -
     - 0
     - 68,183 after pass 0 of detailed routing (mend-4: 67,242)
     -
     -
     - ring_room.rst
   * - no-oa33
     - 86,476
     - commit b146b7a with OA33x2 left out of synthesis and repair (then
       committed as b901a3e), through global routing: 5 bins over 0.9, the
       fullest 0.94; adopted. Continued into detailed routing, it was ended
       in pass 9 by a restart of the machine, which lost its databases
     - -20.6 (global route, 6 endpoints)
     - met
     - -115.6
     - +10.0 (global route, FF)
     - 0
     - 132 after pass 8 of detailed routing (mend-4: 2,087)
     -
     -
     - ring_room.rst
   * - rel-13
     - 86,476
     - commit b901a3e from an empty build in a clean clone, taken on at
       edfbd5e from the ECO stages (the guide detour check), with ``make
       signoff SIGNOFF_ARGS=--record``: detailed route and ECO route at 0
       violations, the threshold swap met setup; 11 pins over the slew
       limit at SS after the ECO route. SIGNOFF FAIL on routing, drc, lvs and
       electrical (the threshold swap wrote its database without the
       router's patches; 11 slew pins); slack passed in every mode. With
       the swap stage of a24e633 run again, routing, drc and lvs passed
     - +15.3 (threshold swap, extracted); -90.8 after the ECO route, before
       the swap
     - met
     - 0 (threshold swap)
     - +6.5 (threshold swap, FF)
     - 0
     - 0 after passes 0 to 15 of detailed routing and passes 0 to 21 of
       the ECO route
     - 26,384 (final)
     - 107,440 (final)
     - rel_13.rst
   * - rel-14
     - 86,476
     - rel-13's build taken on from its ECO route with the slew ECO stage
       (commits f089e59, e4c1b9e, bc1e56c): 3 SLVT drivers and 4 spare
       buffers on the 7 nets over 310 ps; only the changed nets routed
       beside the kept wires. Stopped by DRT-1231 at scan flops' SE pins,
       then, with the scan enable nets routed again from their guides, 53
       violations after six passes and out of memory (above 46.8 GB) in the
       seventh, at 8 and at 6 threads. Not signed off
     - -90.8 (the ECO route, unchanged)
     - met
     -
     - +6.5 (ECO route, FF)
     - 0
     - 53 after pass 6 of the slew ECO's route (ended)
     -
     -
     - rel_14.rst
   * - rel-15
     - 87,123
     - commit 6842bf6 (the ring restart; the ECO func slew repair at 30%;
       SLVT drivers for slew in the threshold swap) from an empty build in
       a clean clone: detailed route 2 violations after pass 24, in one
       spot of ring control; the ECO func stage stopped on a guide listing
       bug (fixed in 6c7590d), then on 3 changed nets guided 71.7 to 79.4
       um beyond their pins at the 30% margin; taken on at a3873ff (20%).
       Not signed off
     - -3.9 (global route, after repair)
     - met
     - -10.3 (global route)
     - +10.0 (global route, FF)
     - 0
     - 2 after pass 24 of detailed routing
     -
     -
     - rel_15.rst
   * - rel-16
     - 87,123
     - commit f80e577 (main's RTL with every mend; a second round of
       density screens at global placement) from an empty build: detailed
       route 0 violations after pass 14 in 151 minutes; the ECO func,
       shift and capture stages passed their checks (no changed net guided
       beyond 70 um). The ECO route was stopped in its third pass. Not signed
       off
     - +21.5 (ECO func, after repair)
     - met
     - -96.4 (global route)
     - +9.1 (global route, FF)
     - 0
     - 0 after pass 14 of detailed routing
     -
     -
     - rel_16.rst
   * - nrdy-bench
     -
     - bench, coverage and mutants with the test nrdy_acknowledge (commit
       d290a7a): 18 of 18 bench items, 98.465% of lines and 97.882% of
       branches, 93.3% and 95% of mutants; the test fails on a copy of the
       RTL whose NRDY answer drops the ACK
     -
     -
     -
     -
     -
     -
     -
     -
     - nrdy_bench.rst
   * - gr-screen-trial
     - 84,915
     - closure-2's scan-swapped database placed with screens from global
       routes, legalized and routed globally: no 5 um bin over 0.9 of the
       horizontal tracks, 9 over 0.85 (closure-2: 6 and 20)
     - +6.1
     -
     -
     -
     - 0
     - not routed
     -
     -
     - closure_2_trials.rst
   * - screen-trial
     - 81,473
     - closure-1's scan-swapped database placed with four density screen
       settings, legalized and routed globally; 5 um bins over 0.85 of the
       horizontal tracks: 29 with closure-1's screen, 12 without a screen
     -
     -
     -
     -
     - 0
     - not routed
     -
     -
     - closure_2_trials.rst
   * - tree-trial-2
     - 81,473
     - clock trees with three leaf sizes on a trial placement of closure-1's
       netlist; clock pins over 60 ps at TT: 159 (60 sinks within 60 um), 103
       (40 within 50), 32 (30 within 40)
     - -5.0
     -
     -
     -
     -
     - not routed
     -
     -
     - closure_2_trials.rst
   * - ci-dce8c26
     - 84,937
     - CI (.ci/run) on a clean clone with an empty HOME, with closure-1's
       pending rows and the renewed chain ends: passed in 15 min 54 s; the
       commits after it change only README.md and runs/
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - none
   * - ci-2da81d4
     - 84,937
     - CI (.ci/run) on a clean clone with an empty HOME, with the transmit
       engine's flush fix and the frozen-outline check: passed in 20 min 46 s
       (ci-dffd17f before it failed only the floorplan check's starting
       utilization, 58.0% against 56%)
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - none
   * - ci-5c790e0
     - 81,722
     - CI (.ci/run) on a clean clone with an empty HOME, with every miss of
       route-screen listed: passed in 14 min 31 s
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - none
   * - ci-1f39980
     - 81,722
     - CI (.ci/run) on a clean clone with an empty HOME, with the final
       stage on the detailed route: passed in 20 min 25 s, beside a
       sign-off run
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - none
   * - ci-be72b29
     - 81,722
     - CI (.ci/run) on a clean clone with an empty HOME, with the density
       screen in global placement: passed in 17 min 36 s, beside detailed
       routing
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - none
   * - freeze-bench
     -
     - bench, coverage and mutants on the frozen RTL (commit 44b5c7d)
     -
     -
     -
     -
     -
     -
     -
     -
     - rtl_freeze.rst
   * - ci-ee4a522
     - 81,508
     - CI (.ci/run) on a clean clone with an empty HOME: bench, mutants,
       coverage, chain stitching and early sign-off, passed in 15 min 46 s
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - none
   * - ci-4129792
     - 80,774
     - chain stitching and early sign-off
     -
     -
     -
     -
     -
     - not routed
     -
     -
     - ci_4129792.rst

The synthesized cells of each unit. synth-81k and synth-80k have the reduced
ring control, and synth-80k the fixes that came after it:

.. list-table:: Synthesized cells per unit
   :header-rows: 1

   * - unit
     - synth-24
     - synth-24b
     - synth-16
     - synth-banks
     - synth-85k
     - abc-delay
     - abc-area
     - synth-85k-b
     - synth-81k
     - synth-80k
   * - sched
     - 19,909
     - 19,995
     - 16,226
     - 17,132
     - 16,934
     - 17,056
     - 16,611
     - 16,984
     - 16,972
     - 17,125
   * - ring_ctrl
     - 24,405
     - 24,690
     - 24,408
     - 24,117
     - 24,217
     - 24,441
     - 23,078
     - 24,200
     - 19,234
     - 19,234
   * - bank_array
     - 14,480
     - 14,480
     - 14,884
     - 6,032
     - 6,032
     - 6,032
     - 9,869
     - 6,032
     - 6,032
     - 6,032
   * - tx_engine
     - 8,141
     - 8,055
     - 8,358
     - 8,227
     - 8,048
     - 8,048
     - 8,167
     - 8,177
     - 8,202
     - 7,964
   * - rx_engine
     - 5,449
     - 5,449
     - 5,481
     - 5,439
     - 5,416
     - 5,416
     - 5,736
     - 5,416
     - 5,348
     - 5,440
   * - pk_ingress
     - 7,164
     - 7,164
     - 7,478
     - 6,417
     - 6,417
     - 6,417
     - 6,866
     - 6,417
     - 6,417
     - 6,417
   * - pk_egress
     - 5,464
     - 5,521
     - 5,439
     - 4,996
     - 4,996
     - 4,996
     - 4,657
     - 4,996
     - 4,996
     - 4,996
   * - retry_queue
     - 3,176
     - 3,176
     - 3,180
     - 4,999
     - 5,063
     - 5,063
     - 4,754
     - 4,958
     - 5,017
     - 5,097
   * - event_queue
     - 1,827
     - 2,523
     - 2,523
     - 2,523
     - 2,523
     - 2,523
     - 2,342
     - 2,523
     - 2,523
     - 2,523
   * - cfg_regs, cfg_port
     - 2,524
     - 2,524
     - 2,449
     - 2,449
     - 2,449
     - 2,449
     - 2,576
     - 2,449
     - 2,449
     - 2,449
   * - link_tx, link_rx
     - 2,407
     - 2,407
     - 2,405
     - 2,405
     - 2,405
     - 2,405
     - 2,528
     - 2,405
     - 2,405
     - 2,405
   * - itp_rx
     - 977
     - 977
     - 977
     - 977
     - 977
     - 977
     - 1,046
     - 977
     - 977
     - 977
   * - occ, clock mux, reset synchronizers, top
     - 115
     - 115
     - 115
     - 115
     - 115
     - 115
     - 118
     - 115
     - 115
     - 115
   * - total
     - 96,038
     - 97,076
     - 93,923
     - 85,828
     - 85,592
     - 85,938
     - 88,348
     - 85,649
     - 80,687
     - 80,774
