Run closure-7
=============

Run closure-7 lays out commit 36c6f5b from a clean checkout with an empty
build folder, at 8 threads with detailed routing and the ECO route at 12:
``make signoff SIGNOFF_ARGS=--record`` with the default ``FINAL_FROM``
(``17_eco_route``). It is the run of record of the ECO stage of commit
d23c187, which frees the test pins for the slew repair after routing, and of
the signoff/pending file without the slew row (commit b8513f9). The commits
after d23c187 change records and pending rows only.

.. image:: closure_7_routed.png

What changed since closure-6
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - change, and its reason
   * - slew
     - the func ECO stage frees scan_mode, scan_en and the chain inputs for
       its slew repair, as detailed placement does (commit d23c187). func
       holds them by case analysis and the resizer skips a constant net,
       while sign-off times their slew in every mode: closure-6's ECO route
       left the chain input buffer ``scan_in_buffer_11`` driving the first
       flop of chain 11 over 127 um at 320.9 ps at SS
   * - pending
     - the slew row left signoff/pending before the run (commit b8513f9):
       the ECO stages of d23c187 on a copy of closure-6's build folder (run
       eco-chain-6, runs/closure_6.rst) had ended with no pin over the limit

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 184 s
     - 84,915 cells, as before
   * - global placement, detailed placement
     - 508 s, 282 s
     - as in closure-6
   * - clock trees, shift and capture hold
     - 402 s, 254 s, 118 s
     - as in closure-6
   * - global route
     - 901 s
     - the same figures as closure-6, line for line in the stage's log:
       clk_core -24.1 ps and hold -4.9 ps before repair; 292 nets over the
       slew limit at the 20% margin on the new route, 420 buffers on 213
       nets and 89 resized cells, 954 hold buffers; no overflow; clk_core
       +4.3 ps and hold +9.9 ps at FF after repair
   * - detailed route
     - 4,103 s, 33.0 GB
     - 57,596 / 18,147 / 17,521 / 2,589 / 894 / 415 / 286 / 164 / 138 /
       112 / 52 / 7 / 2 / 2 / 1 / 1 / 0 in the router's reports, as in
       closure-6: 0 at the end
   * - ECO func
     - 317 s
     - before repair, in the flow's extraction, setup +21.9 ps and hold
       +3.2 ps; 173 nets over the slew limit at the 20% margin, repaired
       with 249 buffers on 138 nets and 46 resized cells, the chain 11
       input net among them; 228 hold buffers; 0 routed cells moved; 990
       nets changed or new, each guided over its pins
   * - ECO shift, ECO capture
     - 227 s, 224 s
     - hold -35.7 ps at the FF corner in shift before repair (closure-6:
       -8.9 ps), at ``u_bank_array/gen_group[2].tx_first_q[26]/SI``, the
       first flop of chain 11: the repeater that the func ECO put on its
       127 um input net makes that net faster, which the shift ECO's hold
       repair then makes up; 29 hold buffers in shift (closure-6: 21), 3
       in capture; 1,035 nets without wires in all, all guided, no routed
       net with a pin outside its guides
   * - ECO route
     - 5,118 s, 32.5 GB
     - every signal wire (98,430) taken off and the block routed again from
       the guides: 58,548 / 18,560 / 16,509 / 2,510 / 1,022 / 541 / 348 /
       288 / 199 / 133 / 23 / 17 / 16 / 16 / 0, the sequence of run
       eco-chain-6: 0 at the end, within the sixteen passes. The stage's
       own extraction read clk_core +16.6 ps, hold +5.6 ps at FF, and no
       pin over the slew, capacitance or fanout limit at SS, TT or FF
   * - final
     - 51 s
     - the GDS, netlists and picture of the ECO route
   * - views
     - 135 to 141 s for the three corners side by side, then the three
       modes and the abstract
     - every view built

Sign-off
--------

Verdict SIGNOFF PASS: 27 checks passed; not applicable: lock (the clean
checkout's folder holds no locked copy to compare), frozen, antenna,
rebuilt, levels, faults and record (17 figures written to
runs/signoff.csv). The sign-off run took
about 1,930 s at ``-j 8``.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-6
     - closure-7
   * - routing violations, LVS
     - 0, clean
     - 0, clean
   * - setup, SS, func and capture
     - +17.1 ps (shift +134.0 ps)
     - +16.6 ps, ``u_cfg_regs/cfgr_addr[7]`` to
       ``u_ring_ctrl/ring_cfgr_data[26]`` (shift +131.4 ps, ``scan_en`` to
       ``u_occ_link/scan_select_q``)
   * - hold, worst mode and corner
     - +6.9 ps at FF in every mode
     - +5.6 ps at FF in every mode, ``u_rx_engine/header_crc_ok_q`` to
       ``header_crc_q[4]/SI`` (SS +30.5 ps, TT +14.8 ps)
   * - pins over the slew limit
     - 1 at SS (320.9 ps), none at TT or FF
     - none in any mode or corner: worst ``u_bank_array/_2659_/C`` 292.6 ps
       at SS, ``u_tx_engine/_20874_/C`` 220.2 ps at TT and 202.2 ps at FF
   * - capacitance
     - met
     - met: worst ``u_cfg_regs/_1727_/Y`` 16.3 fF at SS against 23.0 fF
   * - clock slew, TT
     - 46.9 ps
     - 47.2 ps
   * - mean register arrival, SS: clk_core, clk_link, clk_cfg
     - 280.3, 177.2, 78.2 ps
     - 280.5, 177.4, 78.5 ps
   * - mean register arrival, TT and FF: clk_core, clk_link
     - 221.9, 139.0; 192.0, 119.8 ps
     - 222.0, 139.2; 192.1, 120.0 ps
   * - static drop
     - 1.62% (11.4 mV)
     - 1.62% (11.4 mV, VSS at the link TX FIFO's macro; VDD 1.40%)
   * - power at the workload
     - 74.6 mW (clock 9.9 mW)
     - 74.6 mW (clock 9.9 mW)
   * - DRC markers outside the stock classes
     - 0 (45,823 stock)
     - 0 (45,972 stock)
   * - placed cells without taps and macros, utilization
     - 98,147, 82.9%
     - 98,156, 82.9%
   * - wire length (M7)
     - 798,678 um (31,589 um)
     - 798,568 um (31,649 um)

Bench (18 of 18), coverage (99.15% of lines, 98.61% of branches), mutants
(93.3%, 90%), gatesim, equiv, rtl (151 of 151 outputs, 13,588 of 13,775
registers proved, 187 compare points on 20,000 random cycles), crossings
(31 of 31), clocks (30 of 30), sdc, exceptions (53, 761 endpoints),
constrained, corners, parasitics, ir, power, drc, lvs, routing, macros and
the placement, size, structure, grid, design and goals checks passed.

The mutant check's four survivors are listed in the run's report. Three
have rows in signoff/pending (the context read of the receive engine, the
held write data of the register port, the packet end of the egress). The
fourth, ``u_ring_ctrl.cfg_hit_q[30]`` stuck at 1 in the load of ring 30's
base and size (rtl/ring_ctrl.sv line 452), had no row and no test that
killed it. Commit c7ad54c, after the run, adds a phase to ``test=rings``
that configures ring 30 (base 1280, 256 words), writes slot 6 and ring 21's
context with another base and size (1536, 512 words), fills ring 30 to 231
words, holds the next packet at ``pk_in`` and drains it across the wrap.
``signoff run --only bench`` passed with it (18 of 18), and ``--only
mutants`` caught that mutant in ``test=rings`` (its first error: 0 packets
in ring 30, expected 7), at 93.3% of all mutants and 95% of control, with
survivors 3, 16 and 97 left. The phase only shows a wrong base where it also
changes the size, since the engine reads and writes through the same base.
The coverage check ran with it in a CI rehearsal of commit 87d4f40 (99.15%
of lines, 98.61% of branches, as before). ``signoff run --only gatesim``
with it passed 24 of 24 items on the final database of run rebuild-1.1, a
clean build of 36c6f5b that repeated this run.

Area by class
-------------

``make area`` (``scripts/area_by_class.tcl``) sorts the standard cells of
the final layout by the names that the flow's stages give them. It ran on
run rebuild-1.1's final database, a clean build of the same commit that
repeated closure-7 stage by stage, with the same cell count and area.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
   * - logic
     - 71,052
     - 6,981.3
   * - flops (13,468 scan, 24 plain)
     - 13,492
     - 4,916.8
   * - clock tree (30 clock gates, 543 buffers)
     - 573
     - 179.5
   * - hold buffers
     - 8,584
     - 625.8
   * - repair buffers (slew, capacitance, wire length, setup, ports)
     - 2,820
     - 540.2
   * - ties
     - 1,635
     - 71.5
   * - standard cells
     - 98,156
     - 13,315.1
   * - taps
     - 5,613
     - 163.7
   * - fill
     - 97,142
     - 2,526.8
   * - macros
     - 22
     - 12,470.1

Sign-off's utilization of 82.9% divides the cells, taps and macros
(25,948.9 um2) by the whole core (31,302.6 um2). The 56% of the RTL freeze
is another figure: the synthesized cell area over the core outside the
macros (18,832.5 um2). On that basis the final layout stands at 70.7%
(13,315.1 um2). Of the 2,775 um2 added since the 10,540 um2 of the freeze,
the hold and repair buffers, the tree and the ties make 1,418 um2; the rest
(the scan swap and the RTL changes after the freeze among it) was not broken
down.

The hold buffers came in four steps: 5,283 at the tree stage, 1,845 more in
the shift and capture hold stages, 1,196 at global routing (242 and 954 in
its two hold repairs) and 260 after routing (228 in func, 29 in shift and 3
in capture). Followed from each buffer through further hold buffers to the
first other load, 4,295 of them end at a macro input, whose hold is 50 ps at
every corner, 2,387 at a flop and 1,902 at other logic.

Release bars
------------

``signoff run signoff/usb_ep_engine.toml --release`` ran next on the same
build folder (19:32 to 20:08, at ``-j 8``, beside the own checks): SIGNOFF
PASS, 28 checks passed, record among them (19 of 19 figures as recorded);
not applicable: lock, frozen, antenna, rebuilt, levels and faults.


Own checks
----------

Scan shift (16 chains, each its described length and polarity), four-state
reset, OCC, ITP latency (25 ITPs, 3 link cycles each), clock tree, SLVT
share (20.1%), utilization and the floorplan and scan rules, and the views
check passed on the final database. Every own test rejected its bad inputs
(swapped flops, a longer chain header, a chained gate enable, an unreset
synchronizer, a select on the wrong edge, a capture window of one edge, a
wrong ITP latency, a far leaf, 1 ps tree limits, SLVT swaps, a flipped bank,
an unbuffered chain input, a grown outline, a pin off its edge and a short
chain) and passed its good input. ``make signoff`` ended passed.

The whole run from the empty build folder to the end of ``make signoff``
took 4 hours 25 minutes (15:17 to 19:42 on the machine's clock), of which
detailed routing and the ECO route took 2 hours 34 minutes.

Clock tree
----------

The project's clock tree check read clk_core at 338.9 ps of insertion and
67.0 ps of skew on the final database, against 350 and 80 ps, and clk_link
at 215.3 ps and 35.0 ps, the figures of run eco-chain-6 (closure-6: 337.9
and 64.9 ps, 215.2 and 35.0 ps). The placement, the trees and the detailed
route are closure-6's; the 1 ps comes from the ECO route. The latest pins
are closure-6's (``u_sched/request_retry_q[1]``,
``u_tx_engine/txr_select[9]`` and ``[10]`` at 338.9 ps), and the earliest
are the macro clock pins of banks 13, 5 and 4 (271.9 to 277.2 ps). The
OCC's own flops, ahead of the gate and left out of the figures, stand at
26.3 to 26.4 ps.
