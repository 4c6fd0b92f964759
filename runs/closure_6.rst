Run closure-6
=============

Run closure-6 lays out commit aaf3c04 from a clean checkout with an empty
build folder, at 8 threads with detailed routing and the ECO route at 12:
``make signoff SIGNOFF_ARGS=--record`` with the default ``FINAL_FROM``
(``17_eco_route``).

.. image:: closure_6_routed.png

What changed since closure-5
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - change, and its reason
   * - slew
     - the func ECO stage repairs slew, capacitance and fanout at a 20%
       margin on the detailed route's extracted wires, as global routing
       does, instead of 5% (commit 23106ea). The ECO route routes every net
       again, so the wires extracted in the ECO stage are only an estimate
       of the final ones: in closure-5 the single-load nets
       ``u_bank_array/_1332_`` and ``_1314_`` (AO22x1 ``_3077_`` and
       ``_3045_`` to AO221x1 ``_3078_`` and ``_3046_``, about 103 um) were
       under 304 ps in the ECO stage and came out of the ECO route at 331.3
       and 325.7 ps at SS
   * - clock tree
     - the trunk and branch nets of the clock trees route on M6 and M7
       instead of M4 to M7 (commit aaf3c04). Closure-5's global and detailed
       routes put clk_core's 107 um trunk from the OCC on M4 and the
       branches mostly on M4 and M5, whose resistance is 18 to 20 ohm a
       micron against 12 on M6 and M7
   * - pending
     - the slew row left signoff/pending before the run (commit 23106ea): a
       row with nothing under it fails sign-off

Trials before the run
---------------------

All trials ran on copies of closure-5's databases from scratch copies of the
stage scripts, not committed, at 3 or 4 threads.

ECO slew margin (run eco-slew-6). The func ECO stage of commit 9ef140a with
the margin at 20% ran on closure-5's ``13_detail_route.odb``. Its log: 185
slew violations found, 261 buffers inserted in 148 nets, 59 cells resized,
then the same setup (4 resized) and hold (225 buffers) repair as closure-5;
97,399 routed cells locked, 61 cells resized and 0 routed cells moved by
legalization, 1,035 nets given new guides, no routed net with a pin outside
its guides. Both of closure-5's slew nets gained a repeater
(``u_bank_array/wire12547`` and ``wire12564``, BUFx2). Closure-5's own func
ECO, at 5%, had found 41 violations and inserted 45 buffers.

Tree stage variants (run tree-trials-6). The tree stage ran on closure-5's
``8_detail_place.odb``, and the project's clock tree check read the tree
database with placement estimates (clock nets on M5). Closure-5's own tree
stage, read the same way, gave the first row.

.. list-table::
   :header-rows: 1

   * - tree stage
     - clk_core insertion, SS
     - clk_core skew
     - clk_link insertion and skew
   * - closure-5 (commit 5265ccd)
     - 347.7 ps
     - 57.9 ps
     - 227.5 and 39.4 ps
   * - leaf drivers to the middle of their leaves' bounding box instead of
       the median
     - 350.3 ps
     - 62.2 ps
     - 217.4 and 29.1 ps
   * - then each level-4 to level-1 buffer to the mean of its loads, bottom
       up (a move onto a macro skipped)
     - 346.3 ps
     - 62.0 ps
     - 216.7 and 27.7 ps
   * - the same for levels 4 and 3 only
     - 343.8 ps
     - 76.0 ps
     - 228.5 and 40.6 ps
   * - the root buffer halfway between the OCC mux and the level-0 buffer
     - 365.2 ps
     - 58.0 ps
     - 241.3 and 40.7 ps

None of them gains more than 4 ps, and the best one takes the skew to 76 ps
of the 80 ps limit. A first attempt at the level moves took the median of two
loads, which is one of the loads, and failed in legalization; it is not in
the table. The root buffer halfway leaves the OCC's AO21x2 mux to drive 50 um
of trunk itself, which costs more than the shorter trunk saves.

Clock layers at global routing (run clock-layers-6). Closure-5's
``11_capture_hold.odb`` was routed globally with the flow's settings and the
clock layers at M4 to M7 or at M6 and M7, then timed at SS on the global
routes' parasitics (the flow's fitted layer values). A third run with the
leaf nets marked as signals came out the same as the second: the router
already keeps leaf nets on the signal layers.

.. list-table::
   :header-rows: 1

   * - clock layers
     - clk_core latest sink
     - clk_core mean
     - trunk, ``clkbuf_root_core_clk`` output
     - ``clkbuf_5_31_0_core_clk`` output
     - func WNS before repair
   * - M4 to M7 (closure-5)
     - 374.5 ps
     - 338.8 ps
     - M4 107 um, M5 1 um
     - M4 27 um, M5 48 um
     - -100.7 ps
   * - M6 and M7
     - 360.5 ps
     - 330.0 ps
     - M6 106 um, M7 22 um
     - M6 27 um, M7 48 um
     - -24.1 ps

On the latest path (``u_retry_queue/write_queue_q[2]``) the stages from the
level-3 buffer to the leaf came out 7.4 and 2.3 ps faster, the level-0 buffer
2.4 ps and levels 1 and 2 1.4 and 0.7 ps faster. On M4 to M7 the global
route's estimate stands 17.7 ps later than the clock tree check's
extraction of closure-5's detailed route (356.8 ps).

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 204 s
     - 84,915 cells, as before
   * - global placement, detailed placement
     - 517 s, 260 s
     - as in closure-5
   * - clock trees, shift and capture hold
     - 370 s, 188 s, 137 s
     - ``wire3653`` taken out as in closure-5; 5,283, 1,821 and 24 hold
       buffers
   * - global route
     - 922 s
     - first route: clk_core -24.1 ps and hold -4.9 ps before repair, the
       figures of run clock-layers-6; first repair: 99 slew buffers on 55
       nets, 9 resized, 2 setup buffers, 242 hold buffers; new route: 420
       buffers on 213 nets and 89 resized cells at the 20% margin, 954 hold
       buffers with the macro margin. No overflow (M2 57.9%, M3 53.9%, M4
       46.0%, M6 32.1%, M7 5.9%); clk_core +4.3 ps, hold +9.9 ps at FF; no
       pin over the slew limit in the stage's own estimate
   * - detailed route
     - 4,664 s, 32.9 GB
     - 57,596 / 18,147 / 17,521 / 2,589 / 894 / 415 / 286 / 164 / 138 /
       112 / 52 / 7 / 2 / 2 / 1 / 1 / 0 in the router's reports: 0 at the
       end
   * - ECO func
     - 350 s
     - before repair, in the flow's extraction, setup +21.9 ps and hold
       +3.2 ps; 172 nets over the slew limit at the 20% margin, repaired
       with 248 buffers on 137 nets and 46 resized cells; 228 hold buffers;
       0 routed cells moved; 988 nets without wires, each guided over its
       pins
   * - ECO shift, ECO capture
     - 231 s, 236 s
     - hold -8.9 ps in shift before repair, 21 hold buffers, then 3 in
       capture; 1,022 nets without wires in all, all guided
   * - ECO route
     - 4,762 s, 32.9 GB
     - every signal wire (98,434) taken off and the block routed again from
       the guides: 58,631 / 18,210 / 16,834 / 2,729 / 1,093 / 575 / 302 /
       218 / 172 / 150 / 102 / 68 / 37 / 21 / 9 / 9 / 0: 0 at the end,
       within the sixteen passes. The stage's own extraction read clk_core
       +17.1 ps, hold +6.9 ps at FF, and 1 pin over the slew limit at SS
   * - final
     - 51 s
     - the GDS, netlists and picture of the ECO route
   * - views
     - 131 s, then six sessions side by side in about 140 s
     - every view built

The whole run from the empty build folder to the end of ``make signoff``
took 4 hours 28 minutes (05:32 to 10:01 on the machine's clock), of which
detailed routing and the ECO route took 2 hours 37 minutes.

Sign-off
--------

Verdict SIGNOFF FAIL: 26 checks passed and electrical failed, on one pin
over the slew limit at SS in each mode. Not applicable: lock, frozen,
antenna, rebuilt, levels, faults and record (17 figures written to
runs/signoff.csv). The sign-off run took 2,015 s at ``-j 8``.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-5
     - closure-6
   * - routing violations, LVS
     - 0, clean
     - 0, clean
   * - setup, SS, func and capture
     - +22.7 ps (shift +100.1 ps)
     - +17.1 ps (shift +134.0 ps)
   * - hold, worst mode and corner
     - +7.5 ps at FF in every mode
     - +6.9 ps at FF in every mode (SS +29.9 ps func and capture, +21.9 ps
       shift; TT +15.6 ps)
   * - pins over the slew limit, SS
     - 2, worst 331.3 ps
     - 1: ``u_bank_array/gen_group[2].tx_first_q[26]/SI`` 320.9 ps (267.2
       ps at TT, 241.9 ps at FF)
   * - clock slew, TT
     - 46.1 ps
     - 46.9 ps
   * - mean register arrival, SS: clk_core, clk_link, clk_cfg
     - 293.6, 183.3, 76.2 ps
     - 280.3, 177.2, 78.2 ps
   * - mean register arrival, TT and FF: clk_core, clk_link
     - 234.6, 145.0; 204.6, 125.9 ps
     - 221.9, 139.0; 192.0, 119.8 ps
   * - static drop
     - 1.62% (11.4 mV)
     - 1.62% (11.4 mV)
   * - power at the workload
     - 74.7 mW
     - 74.6 mW (clock 9.9 mW)
   * - DRC markers outside the stock classes
     - 0 (45,426 stock)
     - 0 (45,823 stock)
   * - placed cells without taps and macros, utilization
     - 97,856, 82.8%
     - 98,147, 82.9%
   * - wire length (M7)
     - 793,383 um (27,823 um)
     - 798,678 um (31,589 um)

Bench, coverage (99.15% of lines, 98.61% of branches), mutants (93.3%,
90%), gatesim, equiv, rtl, crossings (31 of 31), clocks (30 of 30), sdc,
exceptions (53, 761 endpoints), constrained, corners, parasitics, ir, power,
drc, lvs, routing, macros and the placement, size, structure, grid, design
and goals checks passed.

Both of closure-5's slew nets were repaired in the func ECO stage and stay
under the limit. The one pin over is the scan input of the first flop of
chain 11: the chain input buffer ``scan_in_buffer_11``, a BUFx2 beside its
pin at x 47.6 um on the south edge, drives the flop at x 174.9 um over 127
um. func holds the chain inputs by case analysis, and the resizer skips a
constant net, so neither global routing's repair nor the func ECO stage's
repaired it; detailed placement frees the test pins for its repair, but its
placement estimate stood under the limit. The flow's extraction of the ECO
route reported the same pin at 320.9 ps. The slew row is back in
signoff/pending with this pin.

Own checks
----------

Scan shift (16 chains, each its described length and polarity), four-state
reset, OCC, ITP latency (25 ITPs, 3 link cycles each), clock tree, SLVT
share (20.1%), utilization and the floorplan and scan rules, and the views
check passed. With every own check passing, the clock tree row left
signoff/pending. Every own test rejected its
bad inputs. ``make signoff`` ended failed on the sign-off verdict alone.

Clock tree
----------

The project's clock tree check read clk_core at 337.9 ps of insertion and
64.9 ps of skew on the final database (closure-5: 354.8 and 76.8 ps), and
clk_link at 215.2 ps and 35.0 ps (230.1 and 47.1 ps). On the detailed route,
before the ECO stages, it read 335.3 ps and 63.3 ps (closure-5: 356.8 and
77.3 ps). The latest pins are the same as closure-5's
(``u_sched/request_retry_q[1]``, ``u_tx_engine/txr_select[9]`` and
``[10]``), now 16.9 ps earlier on the final database and 21.5 ps on the
detailed route; the earliest are bank 13's, 5 and 4's macro
clock pins at 273.0 to 276.3 ps. The placement and the tree are closure-5's,
so the 17 to 21 ps between the two runs come from the branch nets' layers:
the global route's estimate had put the gain at 14 ps. Sign-off's mean
clk_core arrival fell by 13.3 ps at SS.

After the run: the chain input net
----------------------------------

Commit d23c187 frees the test pins for the func ECO stage's slew repair, as
detailed placement does. Its ECO stages ran on a copy of closure-6's build
folder (run eco-chain-6), the stages before them kept by their keys: the
func ECO found 173 nets over the 20% margin, one more than closure-6's, and
inserted 249 buffers on 138 nets with 46 cells resized, among them the
repeater ``wire12748`` (BUFx2 at x 92.0 um) on the chain 11 input net; then
228, 29 and 3 hold buffers. Its ECO route ended at 0 violations (58,548 /
18,560 / 16,509 / 2,510 / 1,022 / 541 / 348 / 288 / 199 / 133 / 23 / 17 /
16 / 16 / 0), and the stage's own extraction read no pin over the slew
limit at SS, TT or FF, clk_core +16.6 ps and hold +5.6 ps at FF.

Its ``make signoff`` went on in that copy (09:13 to 11:23 on the machine's
clock) through the final stage, the views, the whole sign-off run and the
own checks and their tests, and ended passed: SIGNOFF PASS, 27 checks
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults and
record. Setup +16.6 ps, hold +5.6 ps; no pin over the slew limit in any
mode, the worst ``u_bank_array/_2659_/C`` at 292.6 ps at SS. The project's
clock tree check read clk_core at 338.9 ps and 67.0 ps, clk_link at 215.3
ps and 35.0 ps. The copy's stage keys were made by substituting the build
folder's path, so this is not a run from an empty build and not a run of
record; it forecasts the run of record of the commit that follows.
