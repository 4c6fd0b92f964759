Run rel-16
==========

Run rel-16 lays out commit f80e577 from an empty build folder, at 8
threads with detailed routing at 12, with ``make signoff
SIGNOFF_ARGS=--record`` (the layout, the views, the chain ends, the whole
sign-off with ``--record`` and the project's own checks and tests). Its RTL
is run rel-15's (commit 6842bf6, with every mend after release 1.2); the
one change against run rel-15's inputs is a second round of density screens
in global placement (``flow/global_place.tcl``). The run started at 23:17
on the machine's clock; synthesis ran alone, and a CI rehearsal of commit
f80e577 (.ci/run in a fresh clone with an empty HOME, niced) ran beside the
clock tree, hold and global routing stages.

.. image:: rel_16_placed.png

The first picture is the detailed placement (``build/flow/reports/placed.png``),
with the spare groups in red; the two screens' thinned cells are the pale
patch over x 40 to 65 um, y 75 to 90 um, in the upper left of the channel.

.. image:: rel_16_detail_routed.png

The second is the detailed route (``13_detail_route.odb``, written out as
DEF and drawn by ``flow/routed_image.py``, the final stage's picture
script), as the run did not reach the final stage.

Second round of density screens
-------------------------------

In run rel-15 the one screen (60% over x 40 to 55 um, y 75 to 90 um, from
the first pass's only bin over 0.9 of the horizontal tracks) moved the
crowding to its edges, and detailed routing's last violations and the ECO
func stage's detoured nets lay just north of it, at x 40 to 50 um, y 90 to
100 um: the mouth of the first north bank channel, where bank 0's and bank
1's pin nets leave the channel. The stage now routes the screened placement
again, screens each new group of bins over 0.9, and places again from the
start with every screen, for two rounds at most.

Round 1 gave run rel-15's screen, from the same first pass (807,203 guides;
7 bins over 0.85 and 1 over 0.9, 0.92 at x 45 to 50 um, y 80 to 85 um).
Round 2, on the one-screen placement, which run rel-15 kept (the same
first pass and screen at the same thread count), found 5 bins over 0.85 and
1 over 0.9 (0.90 at x 55 to 60 um, y 80 to 85 um, east of the first screen)
and added a screen of 60% over x 50 to 65 um, y 75 to 90 um. The third
placement, with both screens, is the stage's result. Both rounds' maps are
in ``build/flow/reports/6_congestion_round1.txt`` and ``round2.txt``.

The new placement was judged before detailed routing against run rel-15's,
rebuilt for the purpose from the same floorplan with commit a0bedd8's
``flow/global_place.tcl`` (one screen) at 6 threads in a scratch folder, so
that it need not be exactly rel-15's. Each was globally routed with the
routing stage's layers and reservations and no repair, and the guides were
counted by ``scripts/route_congestion.py``, and by a copy of it, not
committed, that counts the vertical layers M3, M5 and M7 in place of M2, M4
and M6:

.. list-table:: Global placement, routed without repair
   :header-rows: 1

   * - figure
     - one screen (as rel-15)
     - two screens (rel-16)
   * - bins over 0.85 / 0.9, horizontal tracks
     - 4 / 0
     - 3 / 0
   * - x 35 to 50 um, y 90 to 95 um, horizontal
     - 0.8, 0.8, 0.7
     - 0.8, 0.7, 0.7
   * - x 35 to 50 um, y 95 to 100 um, horizontal
     - 0.7, 0.7, 0.6
     - 0.6, 0.6, 0.6
   * - x 40 to 50 um, y 90 to 100 um, vertical
     - 0.7, 0.8 / 0.5, 0.6
     - 0.7, 0.7 / 0.5, 0.6
   * - bins over 0.85, vertical tracks
     - 0
     - 0

The second screen gives the channel mouth a tenth of the tracks at most;
the rest of the map is within a tenth of the one-screen placement.

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 342 s
     - 87,123 cells, ring control 20,182, as in run rel-15; SLVT share
       25.2% of cells before placement
   * - global placement, detailed placement
     - 1,337 s, 462 s
     - two rounds of screens (above); 1,917 spare cells in 71 groups,
       203.9 um2 (1.67% of 12,225.7 um2), the farthest 4.5 um from its
       site (rel-15: 2,025 in 75 groups). clk_core -5.0 ps at detailed
       placement (9 endpoints)
   * - clock trees, shift and capture hold
     - 647 s, 371 s, 242 s
     - clk_core +2.4 ps after the trees (rel-15: -5.7 ps), 5,270 hold
       buffers (rel-15: 5,412); 1,992 hold buffers in shift and 25 in
       capture; clk_core -2.2 ps after capture hold, hold +10.0 ps at FF.
       Each hold stage's legalization needed the flow's wider window
   * - global route
     - 1,561 s
     - before repair clk_core -72.0 ps, hold -2.2 ps; 274 hold buffers on
       the first route, 894 on the new route after repair; no overflow
       (36.20% of the tracks; rel-15 36.08%); both legalizations after
       repair needed the flow's wider window. After repair clk_core -12.5
       ps (18 endpoints, -96.4 ps in all; rel-15 -3.9 ps on 4), the worst
       from ``u_rx_engine/dw1_q[24]`` to ``rx_ev_data[16]``, then the
       transmit engine's ``tx_end`` to ring control's ``rd_in_q`` (-9.8
       ps); every max-delay crossing met (+32.8 ps); hold +9.1 ps at FF.
       23 bins over 0.85 and 7 over 0.9 of the horizontal tracks, the
       fullest 0.93 (x 65 to 70 um, y 80 to 85 um and x 80 to 85 um, y 45
       to 50 um); at the channel mouth, x 40 to 45 um, y 90 to 95 um, 0.9
       of the horizontal and 0.8 of the vertical tracks
   * - detailed route
     - 9,080 s, 34.0 GB
     - 61,444 / 18,954 / 17,399 / 2,830 / 1,173 / 624 / 386 / 283 / 220 /
       140 / 64 / 23 / 9 / 9 / 0 in the router's reports: 0 at the end of
       pass 14 (rel-15: 2 after pass 24 in 11,238 s; rel-13: 0 after pass
       15 in 5,591 s). After pass 8, 58 of the 220 violations lay in the
       10 um square at x 40 to 50 um, y 90 to 100 um (rel-15: 268 of 319)
   * - ECO func
     - 538 s
     - before repair, in the flow's extraction, setup -23.1 ps and hold
       +1.7 ps; 217 slew violations at the 20% margin, repaired with 324
       buffers on 184 nets and 55 resized cells; 61 setup endpoints
       repaired to +21.5 ps by 13 resized cells (10 of them a threshold
       swap); 215 hold buffers; 1,149 nets changed or new, each guided
       over its pins. One changed net guided more than 40 um beyond its
       pins (``u_ring_ctrl/net12775``, 46.1 um, driven by the slew
       repair's repeater ``wire12777``), none more than 70 um (rel-15: 1
       at 82.2 um, which stopped the stage)
   * - ECO shift, ECO capture
     - 383 s, 373 s
     - shift hold -43.5 ps before repair, at the worse of SS and FF (16
       endpoints), mended with 30 hold buffers;
       capture +10.0 ps before repair, no buffer; 1,190 nets without wires
       in all, all guided, no routed net with a pin outside its guides

State at the end of the record
------------------------------

The ECO route started at 03:28 on the machine's clock, at 12 threads, with
1,190 nets without wires and 100,943 signal wires taken off. Its router
reported 62,300 violations after pass 0 (at 04:10) and 19,335 after pass 1
(at 04:37), close to detailed routing's 61,444 and 18,954, whose passes
had taken as long. The run was stopped at 04:40, in pass 2, when no time
was left for the ECO route's remaining passes (detailed routing needed
twelve more after pass 2, about 55 minutes) and for the stages after it,
so the ECO route wrote no database.
The threshold swap, the final stage, the views, sign-off and the project's
own checks did not run, and no figure of this run was recorded in
``runs/signoff.csv``. In a build folder that still holds this run's
databases, ``make signoff SIGNOFF_ARGS=--record`` at a commit whose flow
inputs are commit f80e577's takes the run on from the ECO route, as every earlier stage's key is
unchanged.
