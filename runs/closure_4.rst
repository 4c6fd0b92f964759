Run closure-4
=============

Run closure-4 lays out commit 130014b from a clean checkout with an empty
build folder, at 8 threads with detailed routing at 12: ``make -C flow cts``
(synthesis to the test-mode hold stages, at a2cbd14, whose files for those
stages are the same as 130014b's), then ``make signoff SIGNOFF_ARGS=--record
FINAL_FROM=13_detail_route`` at 130014b. The checkout moved to 47ad313 while
sign-off ran; the commits between change only the ECO route's script, the
README and the docs, none of which that run read. The ECO stages and the ECO
route then ran in the same build (section ECO below).

.. image:: closure_4_routed.png

What changed since release-1.0
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - change, and its reason
   * - slew
     - global routing repairs slew and capacitance with a 20% margin after
       its second route, where it repaired none before: release-1.0 left 29
       pins over the limit there and sign-off found 219 after detailed
       routing
   * - hold
     - the hold repair on that route gives each macro clock pin 26 ps of
       hold uncertainty (the SDC's 10 ps and 16 ps more), removed before
       the stage's report: every func and capture hold miss of release-1.0
       was at the event queue macro's write data, -6.0 ps at FF, where
       global routing read the 10 ps margin
   * - routing
     - detailed routing may run sixteen passes, up from twelve: release-1.0
       was still falling at its last pass (62, 42, 26)
   * - ECO
     - the ECO stages close their incremental global routing session after
       legalization, with the changed nets' wires off, and fail if a routed
       net's guides miss one of its pins

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 221 s
     - 84,915 cells, as before
   * - global placement
     - 526 s
     - one screen of 60% over x 30 to 50 um, y 75 to 100 um; second pass
       at density 0.88, as in release-1.0
   * - clock trees, shift and capture hold
     - 368 s, 202 s, 116 s
     - 5,462, 1,821 and 24 hold buffers, as in release-1.0
   * - global route
     - 778 s
     - first repair: 90 slew buffers, 261 hold buffers; new route: 277
       slew and 3 capacitance violations at the 20% margin, repaired with
       380 buffers on 194 nets and 95 resized cells; hold with the macro
       margin: 877 endpoints, 991 hold buffers. No overflow (M2 58.1%, M3
       53.5%, M4 45.9%); clk_core +2.3 ps, hold +10.0 ps at FF; no pin over
       a slew, capacitance or fanout limit at any corner; 97,865 cells
       without taps and macros (96,566 in release-1.0)
   * - detailed route
     - 4,604 s, 33.5 GB
     - 57,852 / 18,551 / 17,373 / 2,682 / 1,057 / 707 / 515 / 326 / 189 /
       132 / 63 violations after passes 1 to 11, then 21, 13, 13, 2, 2 and
       0 in the router's later reports, which name no pass: 0 at the end,
       within the bound of sixteen passes, in 77 minutes against
       release-1.0's 141 minutes and 26 violations
   * - final
     - 46 s
     - the GDS, netlists and picture of the detailed route
   * - views
     - 115 s, then six sessions side by side in 131 s
     - every view built

The whole run from the empty build folder to the end of ``make signoff``
took 2 hours 53 minutes (18:10 to 21:04 on the machine's clock).

Sign-off of the detailed route
------------------------------

Verdict SIGNOFF FAIL: 23 checks passed; routing and lvs failed only on
their pending rows, which had nothing left under them (0 routing violations,
no short or open) and are removed since; slack and electrical were open on
their rows. The sign-off run took 2,155 s at ``-j 8``.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - closure-4
   * - routing violations
     - 26
     - 0
   * - LVS shorts
     - 4
     - 0
   * - setup, SS, func and capture
     - +17.6 ps
     - +19.2 ps (shift +98.2 ps)
   * - hold, FF
     - -6.0 ps, 2 to 4 endpoints a mode
     - -1.6 ps, 1 endpoint a mode: ``u_bank_array/eg_rdata_n_q[11]`` to the
       scan input of ``u_sched/group_reach_q[0][2]``; hold met at SS
       (+9.4 ps in shift) and TT (+6.2 ps)
   * - pins over the slew limit, SS
     - 219, worst 404.5 ps
     - 13, worst ``u_bank_array/_2771_/C`` at 334.9 ps; none at TT or FF
   * - clock slew, TT
     - 46.8 ps
     - 46.6 ps
   * - static drop
     - 1.62%
     - 1.62%
   * - power at the workload
     - 74.6 mW
     - 74.7 mW
   * - DRC markers outside the stock classes
     - 0
     - 0 (45,001 stock markers on 66 of 330 windows)
   * - utilization
     - 82.4%
     - 82.8%

Bench, coverage (99.15% of lines, 98.61% of branches), mutants (93.3%,
90%), gatesim, equiv, rtl (187 of 42,432 compare points on random
simulation only), crossings (31 of 31), clocks (30 of 30), sdc, exceptions
(53, 761 endpoints), constrained, ir, power, drc, macros and the placement
checks passed. The mean register arrival of clk_core was 291.2 ps at SS,
232.2 ps at TT and 202.2 ps at FF.

The project's own checks: scan shift, four-state reset, OCC, ITP latency,
SLVT share (20.1%), utilization and the views check passed; the clock tree
check failed on clk_core's insertion, 351.8 ps against 350 ps (skew 65.4 ps;
clk_link 228.8 ps and 45.5 ps), which is now listed in signoff/pending. Every
own test rejected its bad inputs. ``make signoff`` therefore ended failed on
the own checks.

ECO
---

The ECO stages ran on the detailed route, first on a copy at 6 threads and
then in the run's build at 8, with the same result in both.

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - func
     - 321 s
     - before repair +19.2 ps setup and -1.6 ps hold in the flow's own
       extraction; 25 nets over the slew limit at the 5% margin, repaired
       with 29 buffers; 1 setup endpoint, one cell swapped to a faster
       threshold; 214 hold buffers; 2 cells resized, 0 routed cells moved;
       487 nets without wires, each with guides over its pins, and every
       routed net's guides still over its pins
   * - shift
     - 250 s
     - 28 hold buffers (worst -14.1 ps before repair); 55 nets changed
   * - capture
     - 222 s
     - 2 hold buffers; 536 nets without wires in all, all guided

Routing only the changed nets (``ECO_ROUTE=changed``) ran on the copy at 6
threads: the router read the guides of every net, including the 98,911
routed ones, routed them again over their own wires, and counted 1,699,084
violations from 30% of its first pass on, at 36 GB. It was stopped at 50%,
after about 17 minutes, beside the sign-off run. The ECO route therefore takes
every signal wire off and routes the whole block again from the guides
(``ECO_ROUTE=all``, the default again).

The ECO route of the whole block (``make -C flow eco`` at 12 threads) took
4,513 s at 32.8 GB and reported 58,738 / 18,399 / 16,921 / 3,034 / 1,428 /
911 / 599 / 354 / 207 / 135 / 43 / 21 / 21 violations: 21 after its twelve
passes, against the detailed route's 0, so the stage kept its result as
``17_eco_route_unclean`` and failed, and the final database stayed the
detailed route. The 21 lie in two places: 11 on bank array nets at x 92.6
to 93.6 um, y 46.3 to 47.3 um (read data and transmit group nets, on M2
and M3, one V3), and 10 on ring control nets, 8 of them at x 60 to 67 um,
y 78 to 82 um, one at x 43.4 um and one at x 17.6 um; 10 shorts, 6 metal
spacing, 3 end-of-line keep-out, one end-of-line spacing and one cut
spacing, 7 of the 21 between a signal and a VDD or VSS shape on M3. Its detailed route had gone on from
21 to 0 in the passes after the eleventh, so the ECO route is now bounded at
sixteen passes as detailed routing is (commit after 47ad313, not yet run).
The flow's own extraction of the ECO route read setup +12.6 ps, hold +6.5
ps at FF on clk_core, and no pin over a slew, capacitance or fanout limit.

Sign-off checks of the ECO route's result
-----------------------------------------

Since the ECO route's result had no final stage in the flow, a scratch
clone of 47ad313 ran ``flow/final.tcl`` by hand on a copy of
``17_eco_route_unclean.odb`` (as ``17_eco_route``), then ``signoff run
--only slack,electrical,routing,lvs`` and the project's clock tree check on
that final database. This is not a full sign-off and not a run of record.

.. list-table::
   :header-rows: 1

   * - figure
     - detailed route
     - ECO route
   * - setup, SS
     - +19.2 ps
     - +12.6 ps
   * - hold, worst of every mode and corner
     - -1.6 ps at FF, 1 endpoint a mode
     - +5.5 ps (met; func at FF +6.5 ps)
   * - pins over the slew limit
     - 13 at SS
     - none
   * - routing violations
     - 0
     - 21
   * - LVS shorts
     - 0
     - 10 in the routing check, 6 nets shorted in lvs
   * - clk_core insertion and skew (own check)
     - 351.8 ps, 65.4 ps
     - 351.6 ps, 65.5 ps
   * - clk_link insertion and skew (own check)
     - 228.8 ps, 45.5 ps
     - 227.2 ps, 43.9 ps

The ECO stages therefore close hold and slew on the extracted wires, and
what the ECO route's result still misses is its 21 routing violations,
which the sixteen-pass bound is meant to clear, and the clock tree check's
clk_core insertion, whose latest pins are the retry queue's flops at
351.8 ps (``u_retry_queue/write_queue_q[2]``, ``ack_queue_q[1]``). The clock
path to ``write_queue_q[2]``, read on the detailed route's final database
with the flow's extraction at SS, runs from the fifth-level buffer
``clkbuf_5_31_0_core_clk`` (one load, 22.3 ps) through a wire repeater,
``wire3653`` (BUFx16f, 12 loads, 42.3 ps), to its leaf buffer
``clkbuf_leaf_261_core_clk``: one stage more than the launch path beside it,
whose fifth-level buffer drives its leaf directly. The repeater comes from
the tree builder's clock net repair (``-repair_clock_nets``), and the clock
tree stage moved it 48.9 um to the middle of its 12 leaf buffers (its log);
whether those leaves can hang on a nearer fifth-level buffer was not looked
into.
