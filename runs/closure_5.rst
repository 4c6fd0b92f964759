Run closure-5
=============

Run closure-5 lays out commit 559b150 from a clean checkout with an empty
build folder, at 8 threads with detailed routing and the ECO route at 12:
``make signoff SIGNOFF_ARGS=--record`` with the default ``FINAL_FROM``
(``17_eco_route``), so that the final database is the ECO route's result
whenever that route ends with no more violations than detailed routing.

.. image:: closure_5_routed.png

What changed since closure-4
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - change, and its reason
   * - clock tree
     - the tree stage takes out a wire repair buffer of the tree builder
       that is the only load of a branch buffer and drives only leaf
       buffers, hangs its leaves on the branch buffer and moves that buffer
       to their middle (commit 5265ccd). In closure-4 the fifth-level buffer
       ``clkbuf_5_31_0_core_clk`` stood at x 125 um while its repeater
       ``wire3653`` had moved 86 um east to its 12 leaf buffers, so the
       branch to the retry queue carried a 118 um wire and one BUFx16f stage
       more than its neighbours, and set clk_core's latest sink (351.8 ps
       routed)
   * - pending
     - the hold and slew rows left signoff/pending before the run (commit
       559b150): closure-4's ECO stages met both on the ECO route of the
       whole block, and a row with nothing under it fails sign-off
   * - ECO route
     - bounded at sixteen passes, as detailed routing is (closure-4 ran it
       with twelve and ended at 21 violations)

Tree trials on closure-4's placement
------------------------------------

Before the run, the tree stage of commit 5265ccd ran at 4 threads on a copy
of closure-4's ``8_detail_place.odb``, and the project's clock tree check
read the tree stage's database with placement estimates (clock nets on M5).
While the run routed, two variants ran the same way at 3 threads from a
scratch copy of the script, not committed: the repeater taken out with the
branch buffer left where it stood (it then drives 118 um of wire to its 12
leaves itself), and the branch buffer moved halfway from its driver to its
leaves.

.. list-table::
   :header-rows: 1

   * - tree stage
     - clk_core insertion, SS
     - clk_core skew
     - latest pins
     - clk_core setup after the stage
     - hold buffers of the stage
   * - closure-4 (repeater kept)
     - 360.3 ps
     - 70.6 ps
     - retry queue
     - +3.6 ps
     - 5,462
   * - repeater out, branch buffer moved to its leaves (5265ccd)
     - 347.7 ps
     - 57.9 ps
     - retry queue
     - +2.7 ps
     - 5,283
   * - repeater out, branch buffer left in place
     - 387.2 ps
     - 97.0 ps
     - bank 13 write data, retry queue
     - +3.6 ps
     - 5,622
   * - repeater out, branch buffer moved halfway
     - 360.9 ps
     - 71.1 ps
     - bank 13 write data, retry queue
     - +3.0 ps
     - 5,498

clk_link is 227.5 ps and 39.4 ps in all four. Pin by pin against closure-4's
tree stage, the committed change brings 360 retry queue pins 10 to 15 ps
earlier and makes 1,170 pins 5 to 15 ps later: those under the other
branches of ``clkbuf_3_7_0_core_clk``, whose net now also carries the moved
buffer's input wire of about 85 um.

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 191 s
     - 84,915 cells, as before
   * - global placement, detailed placement
     - 501 s, 244 s
     - as in closure-4
   * - clock trees, shift and capture hold
     - 358 s, 210 s, 102 s
     - ``wire3653`` taken out (its 12 leaf buffers on
       ``clkbuf_5_31_0_core_clk``); 5,283, 1,821 and 24 hold buffers; the
       tree stage's database equals the trial's
   * - global route
     - 670 s
     - first repair: 95 slew buffers on 52 nets, 311 hold buffers; new
       route: 389 buffers on 202 nets and 96 resized cells at the 20%
       margin, 819 hold buffers with the macro margin. No overflow (M2
       58.0%, M3 53.7%, M4 46.1%); clk_core +12.5 ps, hold +10.0 ps at FF;
       8 pins over the slew limit at SS in the stage's own estimate (two
       receive engine nets, worst 332.7 ps)
   * - detailed route
     - 4,562 s, 33.1 GB
     - 57,859 / 18,425 / 17,027 / 2,658 / 1,188 / 683 / 524 / 440 / 187 /
       165 / 48 / 35 / 27 / 27 / 1 / 1 / 0 in the router's reports: 0 at
       the end
   * - ECO func
     - 357 s
     - before repair, in the flow's extraction, setup +5.0 ps and hold
       +3.2 ps; 41 nets over the slew limit at the 5% margin, repaired with
       45 buffers; 7 setup endpoints under the repair's margin, 4 cells
       resized (2 up, 2 to a faster threshold); 225 hold buffers; 0 routed
       cells moved; 538 nets without wires, each guided over its pins
   * - ECO shift, ECO capture
     - 248 s, 221 s
     - 38 hold buffers (worst -13.0 ps before repair, at the scan input of
       ``u_sched/group_reach_q[0][2]``), then 2; 606 nets without wires in
       all, all guided
   * - ECO route
     - 4,763 s, 33.2 GB
     - every signal wire taken off and the block routed again from the
       guides: 59,950 / 18,706 / 17,371 / 3,020 / 1,039 / 586 / 320 / 248 /
       175 / 161 / 95 / 52 / 12 / 8 / 8 / 8 / 0: 0 at the end, within the
       sixteen passes. The stage's own extraction read clk_core +22.7 ps,
       hold +7.5 ps at FF, and 2 pins over the slew limit at SS
   * - final
     - 61 s
     - the GDS, netlists and picture of the ECO route (``FINAL_FROM`` =
       ``17_eco_route``)
   * - views
     - 144 s, then six sessions side by side in about 145 s
     - every view built

The whole run from the empty build folder to the end of ``make signoff``
took 4 hours 28 minutes (23:44 to 04:12 on the machine's clock),
of which detailed routing and the ECO route took 2 hours 35 minutes.

Sign-off
--------

Verdict SIGNOFF FAIL: 26 checks passed and electrical failed, on two pins
over the slew limit at SS in each mode. Not applicable: lock, frozen,
antenna, rebuilt, levels, faults and record (17 figures written to
runs/signoff.csv). The sign-off run took 2,188 s at ``-j 8``.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-4 (detailed route)
     - closure-5 (ECO route)
   * - routing violations
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - setup, SS, func and capture
     - +19.2 ps (shift +98.2 ps)
     - +22.7 ps (shift +100.1 ps)
   * - hold, worst mode and corner
     - -1.6 ps at FF, 1 endpoint a mode
     - +7.5 ps at FF in every mode (SS +30.1 ps func, +24.6 ps shift; TT
       +15.6 ps)
   * - pins over the slew limit, SS
     - 13, worst 334.9 ps
     - 2: ``u_bank_array/_3078_/C`` 331.3 ps and ``u_bank_array/_3046_/C``
       325.7 ps; none at TT or FF
   * - clock slew, TT
     - 46.6 ps
     - 46.1 ps
   * - mean register arrival, SS: clk_core, clk_link, clk_cfg
     - 291.2, 183.1, 77.0 ps
     - 293.6, 183.3, 76.2 ps
   * - static drop
     - 1.62%
     - 1.62% (11.4 mV)
   * - power at the workload
     - 74.7 mW
     - 74.7 mW
   * - DRC markers outside the stock classes
     - 0
     - 0 (45,426 stock markers on 66 of 330 windows)
   * - placed cells without taps and macros, utilization
     - 97,865, 82.8%
     - 97,856, 82.8%
   * - wire length
     - 793,060 um
     - 793,383 um

Bench, coverage (99.15% of lines, 98.61% of branches), mutants (93.3%,
90%), gatesim, equiv, rtl (187 of 42,432 compare points on random simulation
only), crossings (31 of 31), clocks (30 of 30), sdc, exceptions (53, 761
endpoints), constrained, corners, parasitics, ir, power, drc, lvs, routing,
macros and the placement, size, structure, grid, design and goals checks
passed.

The two slew pins are single-load nets of the bank array's read data
selection: ``u_bank_array/_3077_`` (AO22x1, at y 113.9 um, beside the
northern banks) drives ``_3078_`` (AO221x1, at y 11.3 um, beside the
southern banks) over about 103 um, and ``_3045_`` drives ``_3046_`` the same
way. The func ECO stage repaired slew at a 5% margin on the detailed
route's wires, where these nets stood under 304 ps; the ECO route then
routed every net again from the guides, and these two came out longer. The
flow's extraction of the ECO route reported the same two pins (331.3 and
325.8 ps), so the stage report already shows what sign-off sees. The slew
row is back in signoff/pending with these figures. Two causes are open to
a next run, neither tried: the func ECO stage's slew margin of 5% is smaller
than the change that a new route of the whole block brings to a net of 100
um, and no slew repair follows the ECO route.

Own checks
----------

Scan shift (16 chains, each its described length and non-inverting),
four-state reset, OCC, ITP latency (25 ITPs, 3 link cycles each), SLVT share
(20.1%), utilization and the floorplan and scan rules, and the views check
passed. The clock tree check failed on clk_core's insertion (below), which
is listed in signoff/pending, so the own checks ended as passed or listed.
Every own test rejected its bad inputs. ``make signoff`` ended failed on the
sign-off verdict alone.

Clock tree
----------

The project's clock tree check read clk_core at 354.8 ps of insertion and
76.8 ps of skew on the final database (clk_link 230.1 ps and 47.1 ps); on the
detailed route, before the ECO stages, it read 356.8 ps and 77.3 ps. The
latest pins are now ``u_sched/request_retry_q[1]`` and
``u_tx_engine/txr_select[9]`` and ``[10]``, under ``clkbuf_5_28_0_core_clk``,
a sibling of the moved buffer below ``clkbuf_3_7_0_core_clk``: the tree
trials above put those pins 5 to 15 ps later once the moved buffer's input
wire hangs on their level-3 net, and on the detailed route the level-3
buffer drove 40.8 fF and ``clkbuf_5_28_0`` took 66.0 ps with its input wire
(flow extraction, SS). Pin by pin, the routed arrivals of closure-5's detailed
route lie on average 8.3 ps after its tree stage's placement estimate,
where closure-4's routed arrivals lay 4.5 ps after its own. The retry queue
flops that set closure-4's figure no longer lead.

Two runs have now missed clk_core's 350 ps on the routed database, closure-4
by 1.8 ps and closure-5 by 4.8 ps, each on a different branch; release-1.0,
with closure-4's tree stage, met it at 349.9 ps. The figure is set by the
tree's depth and its trunk from the west edge. On the launch path to
``u_tx_engine/wait_valid_q`` (detailed route, flow extraction, SS) the clock
reaches the root buffer's output at 90 ps (port buffer, OCC gate and mux),
the centre buffer ``clkbuf_0_core_clk`` at 139 ps, then passes four levels of
BUFx16f at 27 to 40 ps each and a leaf buffer of 37 ps, to 303 ps at the
flop. A fix with margin would shorten that path (fewer, stronger levels, or
branches that balance by wire instead of buffers) and needs a full run; none ran.
