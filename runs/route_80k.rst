Routing of place-80k
====================

Run ``route-80k`` took the clock-tree database of cts-80k through hold repair
in the two test modes, global routing with repair, detailed routing and the
final stage (fill, netlist, GDS) with ``flow/test_hold.tcl``,
``flow/global_route.tcl``, ``flow/detail_route.tcl`` and ``flow/final.tcl``.
The stages were started by hand on the database of each stage before, with
the scripts as committed, detailed routing on 12 threads and the others on 8.

Test-mode hold
--------------

Every mode holds ``scan_en`` by case analysis, so no repair had buffered it:
global routing warned of a net with 12,710 terminals. The shift stage now
lifts the case analysis, repairs design rules once and puts it back. That
inserted 592 buffers in three nets. Shift hold then took 2,252 buffers on the
chain links at FF, and capture hold 60.

Global routing
--------------

A first trial on the clock-tree database, with the adjustments at 0.35, 0.30
and 0.20 on M2, M3 and M4 to M7, was still removing overflow after ten
minutes. A shorter trial with five extra iterations left 29 gcells over by
one track, all on M2, M4 and M6 between x 151 and 160 um and y 89 and 108 um,
east of the ring controller and west of the eastern macro, whose pins take
the horizontal tracks there. With M4 to M7 at 0.10 the route converged in
four extra iterations with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              434436        236949           54.54%             0 /  0 /  0
   M3              668441        360843           53.98%             0 /  0 /  0
   M4              581902        263276           45.24%             0 /  0 /  0
   M5              706134        191551           27.13%             0 /  0 /  0
   M6              670605        243094           36.25%             0 /  0 /  0
   M7              771957         44191            5.72%             0 /  0 /  0

With routed wire lengths clk_core fell from +5.2 ps to -94.0 ps. The worst
path, ``u_rx_engine/desc_req_q`` through the bank arbitration to
``u_rx_engine/state_raddr_q[4]``, launches at 366 ps and captures at 280 ps:
the estimate on M5 had hidden the spread between the tree's branches. The
stage therefore repairs setup and hold after routing (151 endpoints, 21
buffers and 46 resized cells, then 302 hold buffers). The incremental
reroute of the repaired nets stopped with GRT-0116 (congestion), so the stage
now routes again from scratch after the repair, which again converged with no
overflow.

.. list-table:: clk_core at SS after global routing
   :header-rows: 1

   * - state
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold at FF (ps)
   * - before repair
     - -94.0
     - -4,897
     - 164
     - -2.5
   * - after repair and reroute
     - -30.1
     - -637
     - 65
     - +1.9
