Detailed routing with a density screen: run route-screen
=========================================================

Run ``route-screen`` is the layout of the RTL of commit 7a9115b, built by
``make -C flow route`` and then ``make signoff`` in the checkout, with the
stages keyed by content. Synthesis, floorplan, macro and pin placement, the
power grid and the scan swap were reused from route-82k, since their inputs
had not changed. Global placement and every stage after it ran anew at 8
threads, and detailed routing and the ECO route at 12.

Cause
-----

Detailed routing of route-82k converged slowly in one region in front of the
first northern bank pair, west of the context register files. It is ring
control's slot lookup: trees of OA33x2 cells (seven pins in ten sites), four
to an AND4, which global placement packed to 72 to 88% of the area of its
10 um bins, with about 3,300 pins in each. Every net among the most frequent
sources of violations there drove OA33x2 pins. Global routing showed no
overflow there, so the routability mode of the placer (run
trial-routability) did not see it.

Fix
---

Two changes, both in the flow (commits caf02d5 and 81d0323):

- A density screen of 50% over x 19.73 to 62.09 um, y 75.49 to 103.49 um
  (from the west edge of the first bank less 6 um to the static context file
  less 1 um, and 28 um down from the northern row), set for global placement
  only. A trial from route-82k's scan-swapped database took the four bins at
  the centre of the region from 67 to 81% to 37 to 43% of cells.
- A padding of two sites on each side of every OA33x2 cell in each
  legalization.

The screen moved the lookup's cells apart, and clk_core lost margin before
routing: +0.1 ps after detailed placement (route-82k +34.4 ps) and +1.5 ps
after the trees (+30.3 ps). The worst paths are the core reset's
synchronous fanout from ``u_rst_sync_core``, whose flop clocks 44 ps after
the registers that it resets.

Results
-------

.. list-table:: Violations after each detailed routing iteration, 12 threads
   :header-rows: 1

   * - iteration
     - route-82k
     - route-screen
   * - 0
     - 53,947
     - 57,126
   * - 1
     - 18,684
     - 19,730
   * - 2
     - 17,297
     - 17,951
   * - 3
     - 4,420
     - 3,320
   * - 4
     - 2,500
     - 1,527
   * - 5
     - 1,852
     - 975
   * - 6
     - 1,519
     - 616
   * - 7
     - 1,242
     - 518
   * - 8
     - 980
     - 361
   * - 9
     - 869
     - 169
   * - 10
     - 630
     - 67
   * - 11
     - 441
     - 26
   * - 12
     - 333
     - 26 (last pass, on the guides' tiles; bound reached)
   * - 13
     - 318 (stopped in the next pass)
     - -

After iteration 5, 9 of route-screen's 975 violations lay in the screened
region, against about 1,600 of 1,852 in route-82k; the rest were at the
bank pins inside the first northern channel (x 46 to 48 um, y 131 to 133 um)
and the last southern one (x 177 to 179 um, y 13 to 17 um). Detailed routing
took 97 minutes (route-82k was stopped after 2 hours 52 minutes), with a
peak of 31.9 GB, and left 26 violations at the bound of twelve passes.

Global routing had no overflow (M2 55.6%, M3 54.6%, M4 47.0%, M5 27.5%, M6
38.3%, M7 7.8%). At global routing clk_core had one failing endpoint at
-15.9 ps, and hold at FF -22.0 ps. Placed cells: 82,846 after detailed
placement and 91,454 after the trees, the hold repairs (4,742 buffers after
the trees, 1,942 in shift with 600 on ``scan_en``, 31 in capture, 443 at
global routing) and repair at global routing, without taps and macros.

ECO after detailed routing
--------------------------

On parasitics extracted from the routed wires, clk_core read -99.7 ps at 583
endpoints (TNS -13.5 ns); 542 of them are the core reset's fanout, which
global routing had estimated within the period. The func ECO's setup repair
first stopped with RSZ-0074 (no tree from the global routes for a reset
buffer's net) and, without the incremental router, crashed in
``getPinGridPositions``; both came from the buffer removal move, which is now
left out. With a 20 ps margin the repair resized 118 cells and added three
buffers and one clone (+20.2 ps estimated). Hold buffers: 298 in func, 264 in
shift (-34.0 ps before) and 178 in capture (-16.1 ps before).
