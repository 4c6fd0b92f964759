Layout of the last RTL mend: run mend-4
=======================================

Run ``mend-4`` lays out the RTL of commit 50b3a4b, in which an emptying that
meets a packet still being read keeps the ring's pointers, from a clean clone
(commit 33482c8, the same RTL, flow and constraints as 50b3a4b) and an empty
build folder with ``make layout`` and ``make views`` at 8 threads, detailed
routing and the ECO route at 12, each route allowed 24 passes.

On this RTL the bench passed (18 of 18 items, among them the fault's tests
``clear_transmit_whole``, ``clear_egress_whole`` and ``clear_whole_more``),
as did the coverage check and the mutant check. The mutants' survivors are
the three of the rows in ``signoff/pending`` (rx_engine's context read,
the register port's held write data, pk_egress's ``eg_pkt_ep`` load).

.. list-table:: Stages, against runs mend-3 and mend-1
   :header-rows: 1

   * - stage
     - mend-4
     - mend-3
     - mend-1
   * - synthesis
     - 177 s, 86,107 cells, ring control 19,197
     - 88,145, ring control 21,111
     - 86,492, ring control 19,162
   * - placement, trees
     - clk_core +2.6 ps at placement, +0.5 ps after the trees
     - -0.4 ps, +1.1 ps
     - +5.9 ps, +3.8 ps
   * - global route
     - 805 s, no overflow, 36.69% of the tracks; in the repairs 98 and 574
       slew buffers, 292 and 807 hold buffers, each legalization in the
       flow's wider window (among others the register port's corner);
       clk_core -12.0 ps
       (3 endpoints: rx_engine's ``dw1_q[7]`` into two scheduler slots'
       ``bursts_left_q[0]``, and one event field), hold +1.0 ps at FF
     - 37.90%, -31.7 ps (10 endpoints)
     - 35.72%, +5.9 ps
   * - horizontal track use, 5 um bins
     - 27 over 0.85 and 8 over 0.9; the fullest 1.04 and 1.00 at x 55 to
       65 um, y 80 to 85 um
     - 47 and 15, the fullest 0.97 at the same spot
     - 15 and 3, the fullest 0.95
   * - detailed route, passes 0 to 8
     - 67,242 / 24,013 / 23,246 / 6,256 / 4,006 / 3,109 / 2,462 / 2,267 /
       2,087, then stopped
     - 73,755 / 28,433 / 26,112 / 7,390 / 4,299 / 3,360 / 2,613 / 2,008 /
       1,707, and 488 at pass 12
     - 63,648 / 20,955 / 19,604 / 3,668 / 1,541 / 979 / 648 / 433 / 377,
       and 27 at pass 16

The rebuilt mend took ring control back to mend-1's size, but the detailed
route fell no faster than mend-3's. Its report after pass 8
(``13_route_drc.rpt-8.rpt``) holds 2,087 markers: 953 end-of-line
keep-outs, 581 shorts, 219 end-of-line spacings, 189 metal spacings and 108
cut spacings. They name ring control's nets 3,941 times, the bank array's
57 times and the supplies 86 times. 1,813 of the markers lie in ten 5 um bins,
and these are the bins that the global route's map put over 0.9 or next to
them::

    x 25-30 um, y 75-80 um   519      x 15-20 um, y 90-95 um    94
    x 25-30 um, y 80-85 um   391      x 10-15 um, y 90-95 um    84
    x 55-60 um, y 80-85 um   228      x 30-35 um, y 75-80 um    65
    x 60-65 um, y 80-85 um   187      x 30-35 um, y 80-85 um    55
    x 25-30 um, y 90-95 um   149      x 20-25 um, y 80-85 um    41

Mend-1 placed the same RTL size with its fullest bin at 0.95 and routed to
27; mend-3 and mend-4 placed it with bins up to 0.97 and 1.04 and were
heading for hundreds. The density screen, placed over the first pass's
bins over 0.9, moves ring control's congestion to the bins around it (see
the picture below), and screening more (run screen-85) or more densely (run
screen-50) made timing or congestion worse. What is left to try is to give
ring control's cells room as a whole at global placement, for example
padding on its cells or one screen over its whole area, judged by this map
and by setup at global routing before the next detailed route.

The run was stopped during pass 9 of detailed routing. No ECO stage, ECO
route or sign-off ran.

.. image:: mend_4_placed.png

The picture is the detailed placement (``build/flow/reports/placed.png``),
with the spare groups in red. The first pass of global placement gave one
density screen, over x 30 to 55 um, y 80 to 100 um, whose thinned cells are
the pale patch in the upper left of the channel. The markers' bins lie along
its edges: west of it (x 25 to 35 um, y 75 to 85 um, and x 10 to 30 um, y 90
to 95 um) and at its south-east corner (x 55 to 65 um, y 80 to 85 um). In
mend-1 the screen over x 30 to 50 um, y 80 to 100 um held its last
violations inside.
