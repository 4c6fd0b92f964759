Run release-1.2
===============

Run release-1.2 lays out commit 375a0c0, the base with spare cells, from a
clean checkout with an empty build folder, at 8 threads with detailed routing
and the ECO route at 12: ``make signoff SIGNOFF_ARGS=--record`` with the
default ``FINAL_FROM`` (``17_eco_route``). It is
the run of record of the spare cells (doc/plan.rst, section Spare cells),
which change the layout from detailed placement on. The commits between
release 1.1 (36c6f5b) and 375a0c0 change the testbench, the records, the
documents, the own checks and the flow's spare cell stages. Commit 372e932,
right after 375a0c0, corrects a record only.

.. image:: release_1_2_routed.png

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 174 s
     - 84,915 cells, as in release 1.1
   * - global placement, detailed placement
     - 441 s, 226 s
     - 11,939.8 um2 of standard cells at the start of detailed placement:
       62 groups at 1.5%, 9 more for 20 um coverage (every logic cell
       within 19.91 um of a site, 6.98 um on average); 1,917 spare cells in
       71 groups, 203.9 um2 (1.71%), the farthest 3.5 um from its site;
       clk_core +4.7 ps at placement. The same sites and figures as run
       spare-trial
   * - clock trees, shift and capture hold
     - 324 s, 186 s, 101 s
     - clk_core +5.3 ps after the trees; 5,523 hold buffers at the tree
       stage (release 1.1: 5,283), 1,851 in shift and 14 in capture
   * - global route
     - 706 s
     - before repair clk_core -50.8 ps and hold -12.9 ps; in the first
       repair 127 slew buffers on 69 nets, 15 resized cells and 457 hold
       buffers; on the new route 387 slew buffers on 206 nets and 100
       resized cells on the new route, and 809 hold buffers; no overflow
       (34.95% of the tracks); clk_core +4.5 ps and hold +6.8 ps at FF
       after repair (release 1.1: +4.3 ps and +9.9 ps). Both
       legalizations after repair needed the flow's wider window (18 and
       15 cells, the register port's flops and hold buffers in the
       south-west corner)
   * - detailed route
     - 4,785 s, 32.9 GB
     - 59,848 / 18,767 / 18,161 / 3,101 / 1,192 / 572 / 403 / 305 / 178 /
       102 / 47 / 27 / 27 / 1 / 1 / 1 / 0 in the router's reports: 0 at
       the end, in the last of the passes 0 to 16
   * - ECO func
     - 463 s
     - before repair, in the flow's extraction, setup +19.6 ps and hold
       +3.3 ps; 179 nets over the slew limit at the 20% margin, repaired
       with 267 buffers on 143 nets and 45 resized cells; 202 hold buffers;
       0 routed cells moved; 965 nets changed or new, each guided over its
       pins
   * - ECO shift, ECO capture
     - 251 s, 234 s
     - hold -22.5 ps at FF in shift before repair, 23 hold buffers; 1 in
       capture; 997 nets without wires in all, all guided, no routed net
       with a pin outside its guides
   * - ECO route
     - 5,008 s, 33.1 GB
     - every signal wire (98,919) taken off and the block routed again from
       the guides: 61,751 / 19,583 / 18,222 / 2,790 / 1,214 / 571 / 516 /
       367 / 276 / 147 / 33 / 5 / 5 / 0, 0 at the end of pass 13
   * - final, views
     - about 3 minutes, then the views
     - the GDS, netlists and picture of the ECO route; every view built

Every stage from detailed placement on counted 1,917 spares against the
list, with none missing or resized.

Sign-off
--------

Verdict SIGNOFF PASS: 27 checks passed; not applicable: lock (the clean
checkout has no lock folder beside it), frozen, antenna, rebuilt, levels,
faults and record (17 figures written to runs/signoff.csv, which this run
generated). The spares raised no item in any check, and signoff/pending
holds only the testbench's own rows.

.. list-table:: Figures of run release-1.2 beside release 1.1 (run closure-7)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, SS (func and capture)
     - +16.6 ps
     - +16.4 ps, ``u_rx_engine/dw1_q[16]`` to ``payload_crc_q[5]``
   * - setup slack, SS, shift
     - +131.4 ps
     - +124.2 ps, ``scan_en`` to ``u_occ_link/scan_select_q``
   * - hold slack at SS, TT, FF (every mode)
     - +30.5, +14.8, +5.6 ps
     - +29.3, +14.5, +5.2 ps, ``u_sched/g_slot[4]`` ``burst_reload_q[0]``
       to ``bursts_left_q[1]/SI``
   * - signal slew, worst pin at SS
     - 292.6 ps
     - 303.2 ps of 320 (``u_bank_array/_2681_/C``); no pin over in any
       mode or corner
   * - clock slew at TT
     - 47.2 ps
     - 47.6 ps of 60
   * - clock tree check, clk_core at SS, TT, FF (insertion / skew)
     - 338.9 / 67.0, 273.4 / 63.7, 241.3 / 64.8 ps
     - 343.1 / 66.0, 276.7 / 62.1, 243.4 / 62.1 ps
   * - clock tree check, clk_link at SS, TT, FF
     - 215.3 / 35.0, 172.7 / 37.5, 151.3 / 40.2 ps
     - 225.3 / 44.3, 181.1 / 45.4, 159.2 / 47.6 ps
   * - static IR drop, worst rail
     - 1.62%
     - 1.87% (VSS, 13.1 mV at ``clkbuf_leaf_421_core_clk``); VDD 1.40%
   * - power at the workload
     - 74.6 mW
     - 74.6 mW (macros 46.8, clock 9.9, leakage 3.2)
   * - routing
     - 0 after detailed routing (68 min) and after the ECO route (85 min)
     - 0 after detailed routing (80 min) and after the ECO route (83 min)
   * - wire length
     - 798,568 um
     - 816,343 um, 1,245,029 vias
   * - placed cells, standard cell area
     - 98,156 without taps and macros; 13,315 um2
     - 100,382 (sign-off's count); 13,546 um2, utilization 83.6%
   * - spares
     - none
     - 71 groups, 1,917 cells, 203.9 um2, 142 spare flops
   * - SLVT share (own check)
     - 20.1%
     - 19.7%
   * - whole ``make signoff``
     - 4 hours 25 minutes
     - 4 hours 39 minutes (07:47 to 12:26 on the machine's clock)

The own checks passed (scan shift of the 16 chains, four-state reset, OCC,
ITP latency, clock tree at SS, TT and FF, SLVT share, utilization, the frozen
outline and the scan rules with 142 spare flops left out, and the views
check with the spare list), and every own test rejected its bad inputs,
among them the spare count's removed and resized spare and the views
check's moved spare. ``make signoff`` ended passed.

Release bars
------------

``signoff run signoff/usb_ep_engine.toml --release`` ran next on the same
build folder at ``-j 14``: SIGNOFF PASS, 28 checks passed, record among them
(19 of 19 figures as recorded); not applicable: lock, frozen, antenna,
rebuilt, levels and faults.

Observed and left alone
-----------------------

- Both legalizations after the repairs at global routing needed the flow's
  wider window, for the register port's flops and hold buffers in the
  south-west corner (18 and 15 cells), as in run spare-trial. Release 1.1's
  build needed the default window only.
- The tree stage added 5,523 hold buffers (release 1.1: 5,283) and global
  routing 1,266 (release 1.1: 1,196).
- The worst setup path moved from the register port's address into ring
  control (release 1.1) to the receive engine's payload CRC, 0.2 ps
  smaller.
