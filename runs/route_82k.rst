Layout of the frozen RTL: run route-82k
=======================================

Run ``route-82k`` is ``make layout`` from an empty build folder on the RTL of
commit 7a9115b (the frozen RTL with ``pk_out_tlast`` loaded only with a
word). Detailed routing ran at 12 threads, and so did shift hold, capture
hold and global routing, restarted after the legalization retry: make passed
the routing targets' thread count to the stages that they depend on (private
since commit 81d0323). The log of the earlier stages was not kept, so their
thread count is not known. Its
stages after detailed routing changed within the run: the legalization retry
(commits 21e59fd, 0a7ec8b), the ECO stages (4c3f0b3) and the clock port
renaming of the final stage (76fccf5) were added while it ran, each before
the stage that it changes had started. The figures below come from the
stage reports in ``build/flow/reports`` and the logs in ``build/flow/logs``.

Placement to global routing
---------------------------

81,722 synthesized cells (80,774 in place-80k); 82,923 placed standard cells
without taps after detailed placement, 91,322 after the trees, the three
hold repairs and the repair at global routing. Stage times:
synthesis 203 s, placement stages 5 minutes, clock trees 5 minutes, shift hold
3 minutes, capture hold 2 minutes, global routing with repair 9 minutes.

.. list-table:: clk_core at SS, with 5% OCV and the uncertainty
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold at FF (ps)
   * - detailed placement, ideal clocks
     - +34.4
     - 0
     - 0
     - +19.0 (SS)
   * - clock trees, hold repair (4,451 buffers)
     - +30.3
     - 0
     - 0
     - +7.9
   * - capture hold
     - +29.9
     - 0
     - 0
     - +10.0
   * - global routing after repair and reroute
     - -0.7
     - -1.2
     - 3
     - -19.6

clk_link has +366.6 ps at global routing. Shift hold buffered ``scan_en``
with 589 buffers and repaired 2,091 chain links.

Capture hold stopped once with DPL-0036: 18 of its 30 hold buffers, on the
register port's paths in the south-west corner (10 um bins 81 to 89% full),
found no site within the legalizer's default window. The stages now retry in
a window of 100 by 50 um, which placed them 35.3 um from where repair had put
them at most. Global routing needed the same retry.

``route_82k_placed.png`` shows its detailed placement. Below the northern
row, three register files reach into the band: the context and receive-state
files at x 63 to 75 um, y 86.6 to 103.4 um, and the retry records at x 151.9
to 160.2 um, y 69.8 to 103.4 um, so the band is narrower there.

Global routing converged with no overflow; usage M2 55.1%, M3 53.7%, M4
46.6%, M5 26.3%, M6 38.2%, M7 7.1%.

The 19.6 ps hold miss at FF is on scan links (``SI`` pins) between branches
of the tree 82 ps apart, such as ``u_retry_queue/rec_free[3]`` to
``u_rx_engine/write_data_q[1][45]``: repair at global routing runs in func
only, and the reroute after it moved the clock wires. A trial of the func
ECO step on this database found 105 endpoints and repaired them with 140
buffers.

Detailed routing
----------------

Iterations at 12 threads, violations after each: 53,947 (25 minutes),
18,684, 17,297 (16 minutes), 4,420 (12 minutes), 2,500, 1,852, 1,519, 1,242,
980 (5 to 6 minutes each), 869, 630 (9 minutes), 441 (14 minutes), 333
(17 minutes), 318 (18 minutes). Peak memory 30.7 GB. The run was stopped
during its fourteenth pass, 2 hours 52 minutes in: its last pass removed 15
violations in 18 minutes, and its memory was needed for the trial below.
After the fifth pass 1,600 of the 1,852 violations lay in
ring control's cells at x 20 to 60 um, y 60 to 100 um (end-of-line keep-out
882, shorts 465, end-of-line spacing 201, metal spacing 168, cut spacing 114;
M2 781, M3 515, M4 341). The later passes there used about one thread: their
CPU time equals their elapsed time. Pins per 100 um2 in that region (2,000 to
2,460) are like the rest of the band. The region lies just west of the
context and receive-state files, where the band narrows, so wiring demand
around them is the likely cause; the congestion there was not yet traced.

Checks on the global-route database
-----------------------------------

These ran on ``12_global_route.odb`` with ``signoff run -D odb=...`` or the
project's scripts, while detailed routing ran. They are not the sign-off of
the routed design.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim (3 threads, 1,274 s)
     - PASS, 24 of 24 items: every bench run on the synthesized and the
       global-route netlist, from three random starts and from all ones
   * - size, equiv
     - PASS (equiv 84 s, compared with ``scan_en`` = 0)
   * - structure
     - FAIL: the port buffers of clk_core and clk_link had their input on
       ``<port>_source`` and their output on the port's name, which the
       Verilog netlist reads as the port. Commit 76fccf5 renames those nets
       in the final stage; on a renamed copy of the database structure passes
       (6 of 6).
   * - crossings
     - FAIL with the chain ends of the frozen RTL's stitch; with the list
       renewed from this run's chains (commit 76fccf5), PASS (28 of 28) on
       the renamed copy
   * - rtl (731 s)
     - FAIL: 631 registers differ and 2,633 are unmatched; synthesis names
       the bits of unpacked arrays of vectors in the other order (see
       ``signoff/pending``)
   * - four-state reset (``scripts/reset_xsim``)
     - PASS: the ten control outputs are known after every reset; on the
       frozen RTL's global-route netlist ``pk_out_tlast`` had been unknown
   * - scan shift (``scripts/scan_shift``)
     - PASS: 16 chains at their described lengths
   * - clock tree (``scripts/check_clock_tree.tcl``, placement estimates)
     - FAIL: clk_core 357.0 ps insertion and 330.0 ps skew (the OCC's own
       flops at 27 ps); clk_link 181.9 ps and 153.9 ps
   * - SLVT share, floorplan and utilization
     - PASS: 22.7% SLVT; 19 of 19 floorplan and scan items, 56.0% starting
       utilization
   * - OCC simulation, ITP latency (on the RTL of 7a9115b)
     - PASS: 384 runs; 3 link cycles for each of 25 ITPs
