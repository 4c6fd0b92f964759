Run closure-2
=============

Run closure-2 lays out the RTL of commit b300971: the transmit engine's fix
for TX FIFO flushes (commit dffd17f) and the Gray count of the words taken at
``lnk_tx`` loaded a link cycle after its count (commit b300971). The stages
up to detailed routing ran as ``make -C flow route`` in a clean clone at
commit b300971, and ``make signoff SIGNOFF_ARGS=--record
FINAL_FROM=13_detail_route`` then ran in the same checkout at commit
b356caa, whose stage scripts on the path to the detailed route are those of
b300971 (the stages are keyed by content, so none was rebuilt). The final
stage took the detailed route: detailed routing took 197 minutes for its
twelve passes, and the ECO stages (about an hour more with its route) would not
have ended with the sign-off run within the time this run had.

What changed since closure-1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - change, and where it was judged first
   * - RTL
     - the flush fix (84,915 synthesized cells, +4.2%), the Gray count
       loaded a cycle after its count so that synthesis keeps its flops
   * - placement
     - no density screen (run screen-trial: 12 bins over 0.85 of the
       horizontal tracks against 29 with closure-1's screen)
   * - clock trees
     - leaves of 30 sinks within 40 um, far sink groups on a buffer of
       their own, wire repair buffers moved to their leaves (run
       tree-trial-2)
   * - ECO
     - slew repair on the extracted wires before setup and hold; the final
       stage takes the ECO route's result by default (not in this run)

Layout
------

Synthesis gave 84,915 cells, 10,935 um2: in the frozen outline the rows are
75.6% full, against 72.8% in closure-1, and the placer raised its density
from the asked 0.86 to 0.87 (GPL-0302). The stages ran at 8 threads,
detailed routing at 12.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 167 s
     - 84,915 cells, SLVT 22.5%; every Gray flop of the taken count kept
   * - detailed placement
     - 248 s
     - 88,213 cells without taps and macros; pins over the slew limit 1 /
       0 / 0 at SS / TT / FF; clk_core +13.6 ps
   * - clock trees
     - 325 s
     - 5,352 hold buffers; clk_core +5.6 ps, hold +5.3 ps at FF; with the
       placement estimate no clock pin over 60 ps at TT (worst 57.5 ps), and
       clk_core's registers at 297.4 to 356.8 ps at SS (mean 317.4 ps),
       clk_link's at 198.7 to 232.7 ps
   * - shift and capture hold
     - 188 s and 122 s
     - 1,844 and 34 hold buffers; clk_scan +21.5 ps in shift
   * - global route
     - 558 s
     - no overflow (M2 57.4%, M3 52.2%, M4 45.9%); clk_core -74.7 ps before
       repair, -33.5 ps after the final reroute, -0.6 ps at the end (one
       endpoint); hold +10.0 ps at FF; 21 pins over the slew limit at SS; 96,448
       cells without taps and macros
   * - detailed route
     - 11,812 s, 32.8 GB
     - 58,826 / 19,842 / 19,583 / 6,637 / 4,600 / 3,684 / 3,272 / 3,129 /
       2,751 / 2,501 / 2,144 / 1,911 / 1,729 violations after its twelve
       passes

Routing
-------

Detailed routing ended at 1,729 violations, against 440 in closure-1, and
took 197 minutes. 1,722 of them lie at x 30 to 55 um and y 70 to 100 um, in
ring control's slot lookup below the mouth of the first northern channel,
nearly all on ``u_ring_ctrl`` nets (808 end-of-line keep-out, 453 shorts, on
M2 801, M3 410, M4 304). Without the screen the lookup moved west to that
place. The global route had shown it: ``scripts/route_congestion.py`` on the
global route stage's database gives 6 bins over 0.9 of the horizontal tracks,
five of them at x 35 to 50 um, y 80 to 95 um (up to 1.14), and the
violations after the fifth pass already lay there. Removing the screen
halved the bins over 0.85 (20 against 29) but left one peak, and the denser
rows (75.6%) made it worse than closure-1's. Screens from the global routes
of a first pass (commit d0e51f3, run gr-screen-trial in
closure_2_trials.rst) removed that peak on the same netlist; they are the
change for the next run.

Sign-off
--------

``signoff run`` took the final database (the detailed route) in func, shift
and capture at SS, TT and FF. Its verdict was SIGNOFF FAIL: 21 checks
passed; slack failed on a setup miss that was not yet listed, and clocks on
a pending row with nothing left under it (the clock slew now passes);
routing, drc, lvs and electrical were open. runs/signoff.csv holds its
figures.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - class
     - closure-1
     - closure-2
   * - setup at SS
     - met in every mode (+5.0 ps)
     - -51.2 ps in func and capture (12 endpoints, ring control's
       configuration lookup through the congested slot lookup); shift met
   * - hold
     - -13.7 ps (shift, FF, 17 endpoints), -7.0 ps at FF in func and
       capture (14)
     - -22.1 ps (shift, FF, 8 endpoints, at ``scan_in[8]``), -6.5 ps at FF
       in func and capture (7); -2.0 ps at ``scan_out[14]``
   * - signal slew
     - 279 pins at SS (worst 426 ps)
     - 265 pins at SS (worst 414.6 ps), none at TT or FF
   * - clock slew at TT
     - 109 ps, 399 pins over 60 ps
     - 43.8 ps, none over (passes)
   * - static drop
     - 1.68% / 1.64%
     - 1.62% (passes)
   * - routing, DRC and LVS
     - 440 violations, 30 DRC markers, 48 shorts
     - 1,729 violations (1,723 by sign-off's count), 119 DRC markers of
       eight rules, 68 shorts, all in ring control's slot lookup
   * - crossings
     - failed one shift item, since listed
     - 31 of 31 pass, the taken count's Gray crossing among them
   * - power at the workload
     - 71.1 mW
     - 74.5 mW
   * - bench, coverage, mutants, gatesim, rtl
     - pass
     - pass: 18 of 18 items, 99.15% of lines and 98.61% of branches,
       93.3% and 90% of mutants, 24 of 24 gate-level items, rtl 7 of 7

The setup miss runs from ``u_cfg_regs/cfgr_addr[7]`` through an INVx1 and a
NAND2x1 whose routed wires through the slot lookup carry 14 to 15 fF (161
and 261 ps of slew); global routing had estimated the design at -0.6 ps.
The func ECO, which repairs slew and setup on the extracted wires, is the
repair for it and for the hold misses, and the routing fix is the screen
from the global routes (commit d0e51f3).

Hold repair at the tree stage inserted 5,352 buffers (3,617 in closure-1),
and the rows ended 82.4% full with the macros (sign-off's utilisation). The
pending rows in signoff/pending give each open item with its figure.

Own checks
----------

The project's own checks on the final netlist and database all passed:
scan shift on all 16 chains with the fast clocks running, the four-state
reset simulation, the OCC simulation, the ITP latency (3 link cycles for each
of 25 ITPs), the SLVT share (20.4%), the floorplan and scan check and the
views check (every view built; ports, pin edges, supplies, obstructions, the
SDCs, the same arcs at SS, TT and FF, and 16 chain lengths equal to the
shift simulation's). The clock tree check met both targets for the first
time: clk_core 283.4 to 348.3 ps behind the OCC's gate (64.9 ps of skew, the
latest a retry queue register), clk_link 182.1 to 229.6 ps (47.5 ps). The
tree stage's placement estimate had put clk_core's latest register at
356.8 ps; the routed tree came out 8.5 ps earlier. Its pending row is
removed.

Every own test rejected its bad inputs. ``make signoff`` took 56 minutes
after detailed routing (final stage, views, sign-off, own checks and tests,
beside a CI rehearsal) and ended failed on sign-off's verdict alone. With the
pending rows of commit ad01a29 (the setup row added, the clock slew and
clock tree rows removed), ``signoff run --only slack,clocks`` on the same
final database read slack as OPEN and clocks as PASS (30 of 30 items).
