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

The ECO route (``eco_route.tcl``) then routed the 4,051, 4,652 and 3,242 nets
whose wires the three ECO stages had removed. Its first pass reported
1,550,795 violations at 30% and 2,505,643 at 60%, against 57,126 after the
first pass of the full detailed route, and was stopped 18 minutes in. The
final stage now takes the detailed route, and the ECO stages stay as
``make -C flow eco``. A trial detailed route of the unchanged detailed-route
database (one pass, 6 threads) ended its pass with 89 violations, from 26, in
15 minutes, so the router takes a routed database incrementally, and the
blow-up comes from what the ECO stages changed. Which change is not yet
traced.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` built the final stage from the
detailed route and ran the whole ``signoff run`` (32 minutes at -j 8) and the
project's checks. The verdict was SIGNOFF FAIL, since the misses were not yet
listed; with them in ``signoff/pending`` a second ``signoff run`` of the same
database (33 minutes) gave SIGNOFF OPEN: 21 checks pass, among them record
against ``runs/signoff.csv``, and rtl, routing, ir, drc, lvs, slack, clocks and
electrical are open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - func setup -99.7 ps at SS (583 endpoints), capture setup -44.2 ps
       (43); hold -30.9 ps (shift, SS, at ``scan_in[10]``), -20.8 ps at FF
       in func and capture (37)
   * - electrical
     - 1,644 pins over 320 ps of slew at SS (worst 1.74 ns); four chain
       inputs without a port buffer
   * - clocks
     - 62.5 ps of clock slew at TT against 60 ps, on four flops of the link
       OCC
   * - ir
     - 14.2% on VDD, 7.7% on VSS
   * - drc
     - 54 markers of M6.W.2 on 66 of the 330 windows
   * - lvs, routing
     - 3 shorts; 25 rule violations and 4 shorts, all at the 26 that
       detailed routing left
   * - rtl
     - open: 3,348 of 12,343 registers differ, by the naming of widened
       memories
   * - power
     - 76.5 mW at the workload
   * - the other 20 checks
     - pass, among them gatesim (24 of 24), equiv, crossings (28), bench,
       coverage (99.2%, 98.7%) and mutants (93.3%, 95%)

The project's own checks on the final netlist and database pass but the
clock tree check (listed): scan shift through all 16 chains, the four-state reset,
the OCC simulation (384 runs), ITP latency (3 link cycles), SLVT share
(22.6%) and utilization (19 of 19). The clock tree check gives clk_core
382.5 ps of insertion and 356.4 ps of skew, and clk_link 202.0 ps and
174.2 ps. The chain end check (``scripts/chain_ends.py``) first stopped
``make signoff``, as chain 14 ended on a synchronizer's last stage and the
script rejected every name with ``sync`` in it; it now bars only first
stages, as the stitch stage does. In ``make own-tests`` the far-leaf case of
the clock tree check stopped on a clock net without parasitics, since the
moved pin had no routed wire; the case now drops the wires (commit 4818c2d),
and the layout checks' test passes 6 of 6.

``route_screen_routed.png`` is the routed layout.
