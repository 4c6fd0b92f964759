Spare cells through global routing: run spare-trial
===================================================

Run ``spare-trial`` lays out the spare cell groups of the base after release
1.1 (commit 155ede8) in the checkout's build folder, from synthesis through
detailed routing, and sets each stage beside run rebuild-1.1, a clean build of
release 1.1's commit 36c6f5b on the same machine, whose stages repeat
closure-7's. Global and detailed placement ran at 6 threads, the later stages
at 4 (closure-7: 8). The stages are keyed by content: a second pass from
global placement, with the first pass's bins over 0.85 kept free of spares,
gave the same sites and the same databases through test-mode hold, so the
later stages were not run again.

.. image:: spare_trial_placed.png

The picture is the detailed placement, with the 71 spare groups in red.

Placement of the spares
-----------------------

11,940 um2 of standard cells at the start of detailed placement gave 62
groups at 1.5%, shared among the units by area (ring control 14, the
scheduler 11, the transmit engine 8, the bank array 6). Nine more groups,
eight of them for the bank array's channels and strips, brought every logic
cell within 19.9 um of a group's site (6.98 um on average).

A first version placed the spares after the last legalization into the gaps
that were left, with every other cell locked. The logic cells found room
within 6 um of their sites, but a spare flop needs 25 free sites side by
side, and in the band such gaps lay up to 51 um away (15 um on average). The
flow now blocks a hole of 50 sites by 5 rows at each site for the stage's
repairs and legalizations and removes it after the last one. The spares then
stood within 3.5 um of their sites, and the legalization with every other
cell locked moved nothing.

.. list-table:: Spares in run spare-trial
   :header-rows: 1

   * - figure
     - value
   * - groups, cells with ties
     - 71, 1,917
   * - area, share of the standard cells at the start of the stage
     - 203.9 um2, 1.71%
   * - threshold flavours
     - 1,200 RVT, 717 LVT (the flops, and ring control's and the
       scheduler's groups)
   * - farthest spare from its site
     - 3.5 um
   * - spare count after each stage
     - 1,917 from detailed placement through global routing

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild-1.1 (no spares)
     - spare-trial
   * - placed timing, clk_core WNS
     - +6.1 ps
     - +4.7 ps
   * - design area after detailed placement
     - 25,061 um2
     - 25,265 um2
   * - clk_core WNS after the trees, hold buffers added there
     - +2.7 ps, 5,283
     - +5.3 ps, 5,523
   * - clock tree check at SS on the tree stage's estimates, clk_core
     - 347.7 ps insertion, 57.9 ps skew
     - 346.5 ps, 54.5 ps
   * - global route: clk_core WNS, hold at FF, hold buffers
     - +4.3 ps, +9.9 ps, 954
     - +7.6 ps, +9.6 ps, 867
   * - global route: overflow, track use
     - none, 34.24%
     - none, 34.92%
   * - 5 um bins over 0.85 and over 0.9 of the horizontal tracks
     - 12, none
     - 17, one (0.91 at x 90 to 95 um, y 45 to 50 um)
   * - legalizations at global routing that needed the wider window
     - none
     - two (15 and 11 cells of the register port in the south-west corner)

The bin over 0.9 lies on the south edge of the band, where the scheduler's
group 49 stands. It was not over 0.85 in the first pass of global placement,
so the keepout of those bins did not reach it: the tree stage's hold buffers
filled it later. In closure-2 the detailed router's violations after its
fifth pass lay in bins over 0.9, so detailed routing is the next judge. The
wider legalization window is the flow's own fallback; in rebuild-1.1 the
default window served.

Logic checks
------------

``signoff run --only structure,crossings,equiv,rtl`` on the detailed
placement with the spares (``-D odb=build/flow/8_detail_place.odb``) passed
all four: structure 6 of 6, equiv 6 of 6, crossings 31 of 31 and rtl 7 of 7.
The spares' open outputs and tied inputs raised no item, so no allow entry
and no pending row was needed for them. The own scan and floorplan check and
the clock tree check at SS, TT and FF passed on the trial's databases, with
142 spare flops left out of each.

Detailed routing
----------------

Detailed routing then ran on the trial's global route at 12 threads, as the
flow runs it, once rebuild-1.1's ECO route had ended (1 hour 35 minutes,
beside rebuild-1.1's sign-off checks). The router's reports, against
rebuild-1.1's:

.. list-table::
   :header-rows: 1

   * - build
     - violations after each pass
   * - rebuild-1.1
     - 57,596 / 18,147 / 17,521 / 2,589 / 894 / 415 / 286 / 164 / 138 /
       112 / 52 / 7 / 2 / 2 / 1 / 1 / 0
   * - spare-trial
     - 59,406 / 18,366 / 18,040 / 2,778 / 915 / 478 / 262 / 193 / 94 / 55 /
       29 / 10 / 10 / 1 / 1 / 1 / 0

Both sequences are the router's DRT-0199 counts for passes 0 to 16. The
spares follow release 1.1's sequence within a few percent, and the trial's
last pass (the 16th, a stubborn-tiles pass) ended at 0 violations, as
rebuild-1.1's did. The router's final DRC report file is empty in both
builds. An earlier version of this record read the sequence without its last
pass and gave 1 violation at the end; the router's log of the trial shows 0.
The ECO route, which routes every net again, was not run on the trial.

Not run
-------

The ECO stages, the ECO route, views and sign-off did not run in this trial.
