Layout of the ring hold, first form: run mend-3
===============================================

Run ``mend-3`` laid out the RTL of commit 90fe456, the first form of the
mend that keeps a packet still being read across an emptying of its ring
(runs/rtl_freeze.rst), from a clean clone and an empty build folder with
``make layout`` at 8 threads and detailed routing at 12, with the flow of
commit b90b8a9 (detailed routing and the ECO route allowed 24 passes). It was
stopped in detailed routing, and its global route decided that the mend had
to be rebuilt with less logic in ring control.

Before it, the RTL of commit cb2be59 had been synthesized in the same way:
ring control had 23,006 cells against run mend-1's 19,162, because each ring
compared its base and size with the write and took the held packet's start
and end on its own inputs. That run was stopped in placement, and commit
90fe456 fed the start and end through the shared completion inputs and
dropped the compare.

On the RTL of commit 90fe456 the bench passed (18 of 18 items, with the
fault's tests ``clear_transmit_whole`` and ``clear_egress_whole``), as did
the coverage check and the mutant check (3 survivors, each with its row in
``signoff/pending``).

.. list-table:: Stages, against run mend-1
   :header-rows: 1

   * - stage
     - mend-3
     - mend-1
   * - synthesis
     - 199 s, 88,145 cells, ring control 21,111
     - 214 s, 86,492 cells, ring control 19,162
   * - placement, trees
     - clk_core -0.4 ps at placement (2 endpoints), +1.1 ps after the trees
     - +5.9 ps and +3.8 ps
   * - global route
     - 815 s, no overflow, 37.90% of the tracks; clk_core -31.7 ps after
       repair (10 endpoints, TNS -278.7 ps), all of them rx_engine's commit
       into ring control's ``rx_hit_q``; the legalization after each repair
       needed the flow's wider window (bank 8's flops and buffers and the
       register port's corner)
     - 960 s, no overflow, 35.72%; +5.9 ps
   * - horizontal track use of the global route, 5 um bins
     - 47 bins over 0.85 and 15 over 0.9, the fullest 0.97 (x 55 to 65 um,
       y 80 to 85 um)
     - 15 over 0.85, 3 over 0.9, the fullest 0.95
   * - detailed route, passes 0 to 12
     - 73,755 / 28,433 / 26,112 / 7,390 / 4,299 / 3,360 / 2,613 / 2,008 /
       1,707 / 1,365 / 983 / 707 / 488, stopped in pass 13
     - 63,648 / 20,955 / 19,604 / 3,668 / 1,541 / 979 / 648 / 433 / 377 /
       247 / 118 / 81 / 71, and 27 at pass 16

The map is ``scripts/route_congestion.py`` on the global route's guides
(``--bins``). The 1,949 cells that the mend added went to ring control,
whose ring selects already held mend-1's last violations, and the detailed
route fell about three times slower than mend-1's. Commit 50b3a4b
therefore keeps the ring's pointers at such an emptying instead of moving
them, so that no ring takes a new pointer input. Its synthesis in run mend-4
gave ring control 19,197 cells and the whole block 86,107.

The setup miss at global routing does not come from the mend: the path is
rx_engine's commit through the bank grant into ``rx_hit_q``, launched at
347.2 ps of clock insertion and captured at 274.5 ps, after the wide-window
legalization had moved bank 8's cells.

Nothing after detailed routing was run: no ECO stage, no ECO route, no
sign-off.
