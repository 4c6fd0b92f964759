Layout of the RTL mends: run mend-1
===================================

Run ``mend-1`` lays out the RTL mends after release 1.2 from a clean
checkout with an empty build folder, with ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads and detailed routing and the ECO route
at 12, as run release-1.2 did. The checkout was commit faefaf9, the last RTL
mend, until global routing, and commit 2484bc3 from detailed routing on. The
two commits have the same RTL, flow scripts, constraints and sign-off
configuration (``git diff faefaf9 2484bc3`` changes only tb/, doc/, runs/
and design.json's bench list), and the flow keys each stage by the content
of its inputs, so no stage depends on the change. The bench, mutant and
coverage results of commit 2484bc3 are in run fault-bench.

.. image:: mend_1_placed.png

The picture is the detailed placement (``build/flow/reports/placed.png``),
with the 73 spare groups in red.

.. list-table:: Stages, against run release-1.2
   :header-rows: 1

   * - stage
     - mend-1
     - release-1.2
   * - synthesis
     - 214 s, 86,492 cells (ring control 19,162, the scheduler 17,525, the
       transmit engine 12,283)
     - 174 s, 84,915 cells
   * - global and detailed placement
     - 545 s and 311 s; 1,971 spares in 73 groups, 209.7 um2 (1.73% of the
       standard cells), the farthest 8.3 um from its site; clk_core +5.9 ps
       at placement
     - 441 s and 226 s; 1,917 spares in 71 groups, the farthest 3.5 um;
       +4.7 ps
   * - clock trees, shift and capture hold
     - 419 s, 225 s, 121 s; clk_core +3.8 ps after the trees; 5,569 hold
       buffers at the tree stage, 1,782 in shift, 29 in capture
     - 324 s, 186 s, 101 s; +5.3 ps; 5,523, 1,851 and 14
   * - global route
     - 960 s; no overflow (35.72% of the tracks); in the first repair 59
       slew buffers on 32 nets, 17 resized cells and 214 hold buffers; on
       the new route 453 buffers on 234 nets and 857 hold buffers; clk_core
       +5.9 ps and hold +8.2 ps at FF after repair; both legalizations
       after repair needed the flow's wider window (bank 8's and bank 9's
       row and write-enable flops and one spare flop)
     - 706 s; no overflow (34.95%); +4.5 ps and +6.8 ps; the register
       port's south-west corner twice
   * - detailed route
     - 6,118 s, 33.5 GB; 63,648 / 20,955 / 19,604 / 3,668 / 1,541 / 979 /
       648 / 433 / 377 / 247 / 118 / 81 / 71 / 71 / 31 / 28 / 27 in passes
       0 to 16: 27 left, all within 2 um of (45.5, 87.0) um
     - 4,785 s, 32.9 GB; 0 at the end of pass 16

The 27 violations after detailed routing (15 end-of-line keep-outs, 5
end-of-line spacings, 3 metal spacings, 3 shorts and 1 cut spacing on M2 to
V3) lie in one cluster of ring control's OA33x2 ring selects beside six of
the bank array's BUFx16f wire buffers, a spot of high pin density that
placement did not spread. The ECO route takes every signal wire off and
routes the block again, so the detailed route's count is not the final one.

ECO func and where the run stopped
----------------------------------

On the detailed route's wires, in the flow's extraction, setup was +15.5 ps
and hold +3.6 ps before repair (release-1.2: +19.6 ps and +3.3 ps). The
stage found 182 nets over the slew limit at the 20% margin and repaired
them with 284 buffers on 156 nets and 39 resized cells, resized 2 cells for
setup and added 202 hold buffers, and moved no routed cell. The incremental
global route of the 987 changed or new nets then ended with congestion
(GRT-0115), and the stage's own guide check stopped the run::

    [08:39:45] 987 nets without wires, 0 of them without guides, 1 pins outside their net's guides
    [08:40:01] 100036 routed nets, 0 of them with a pin outside their guides
    u_bank_array/bank_rdata\[176\] u_bank_array/_3430_/A1
    Error: eco_hold.tcl, 225 nets without wires lack guides to their pins

The run ended there, after 1 hour 49 minutes of ``make signoff`` and 2
hours 36 minutes in all, with no ECO route, final database, views or
sign-off. A copy of the stage, run again on the same database outside the
flow's build folder with the guides printed, gave the same repair and the
same miss. The net joins bank 13's ``rd_out[48]`` on the macro's west edge
at x = 182.8 um to two AO22 read selects at (176.3, 113.4) and (175.7,
114.2) um. Its guides run on M1 to M4 in the gcell row from y = 114.0 um and
cover the second select, but no guide reaches the first, whose cell lies
wholly below y = 114.0 um. That select is the one cell on the net that the
stage changed: the slew repair upsized it from AO22x1 to AO22x2, and the
legalization moved it from (176.2, 113.9) um one row down to (176.3, 113.4)
um. The guides follow its old row. The ECO route would have left the pin
open, so the check did what it is for.

A trial of a fix on the same copy, which connected the pin again inside a
second incremental session to make the router take the net up again, gave
the same guides and the same miss, and is not in the flow. The next fix to
try is in the legalization: keep a resized cell in its row, or route its
nets again from its new site after the session.

What this run settles and leaves open:

- The mended RTL places, builds its trees and routes globally with no
  overflow and with setup and hold met at every stage, and detailed routing
  leaves setup +15.5 ps and hold +3.6 ps on the extracted wires
  (release-1.2: +19.6 ps and +3.3 ps). The RTL mends add 1,577
  synthesized cells (86,492 against 84,915).
- Detailed routing did not converge to 0 in 16 passes (27 left in one
  cluster), where release 1.2 did. The cluster of ring control's ring
  selects and the bank array's wire buffers near (45.5, 87.0) um needs
  more room at placement.
- The ECO stage must guide the nets of a cell that its repair resizes and
  its legalization moves from the cell's new site. Neither this nor the
  placement fix has been run in the flow.
- The release 1.2 figures in the README stand for release 1.2's RTL only.
