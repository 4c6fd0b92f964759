Trials before run closure-2: density screen and clock leaves
============================================================

Two sets of trials on run closure-1's databases decided the placement and
clock tree changes of commit b789443. They ran outside the flow's build
folder, each from a copy of closure-1's stage scripts with the one change
under trial, at 3 or 4 threads; none was routed in detail.

Run screen-trial: where the slot lookup's routing fails
--------------------------------------------------------

Closure-1's detailed routing left 440 violations, 428 of them at x 59 to
81 um and y 66 to 84 um, in columns at x 62 to 63, 65 to 66 and 76 to 77 um,
nearly all on ring control's nets (200 nets, 90 of them 11-pin select lines
from a BUFx2 to OA33x2 and OA22x2 cells). Bins of 5 um there were not
denser than others in cells, pins or select cells: 5 um bins elsewhere with
as many select cells and up to 720 pins routed clean. The global routes
told them apart. Counting each net's guides per 5 um bin on closure-1's
global route, the horizontal layers (M2, M4 and M6, mean of their track
use) stood at 0.9 to 1.1 in the failing bins; over the whole core 29 bins
were above 0.85 and 12 above 0.9.

Closure-1's scan-swapped database was then placed four ways, legalized and
stitched by the committed stages, and routed globally with the flow's layer
settings (M2 0.30, M3 0.25, M4 to M7 0.10 reserved), and the same count was
made:

.. list-table::
   :header-rows: 1

   * - global placement
     - bins over 0.85
     - bins over 0.9
     - where the hottest bins lie
   * - closure-1 (screen of 50% in front of the first northern bank pair)
     - 29
     - 12
     - x 60 to 80 um, y 65 to 85 um, just east of the screen
   * - that screen and a second of 50% under the two context files
     - 29
     - 14
     - x 80 to 95 um, y 70 to 95 um, just east of the second screen
   * - that screen and a broad one of 70% over the western band
     - 26
     - 11
     - placer's density raised to 0.93 (GPL-0302), spread over the band
   * - no screen
     - 12
     - 5
     - x 35 to 50 um, y 85 to 95 um
   * - no screen, density asked 0.77
     - 12
     - 5
     - same as no screen: the placer raised the density to 0.83 (GPL-0302)

A screen moves the slot lookup against its edge and makes the horizontal
congestion worse there; without one the hottest bins are fewer and lower.
A window screen that followed the lookup's own select cells after a first
pass was tried too: its second pass held 79 of the 221 um2 of select
cells that the window had held, and piled the rest against the window's
east edge (15 and 13 um2 of select cells in the two 5 um bins next to it,
against at most 15 in closure-1). Commit b789443 removes the screen. The
measure is the global router's, not the detailed router's; run closure-2
decides.

Run tree-trial-2: clock leaves
------------------------------

The tree stage ran on the placement of the screen trial (two screens) with
three leaf settings. The clock pins' slew at TT and the clk_core insertion
at SS below are from the stage's database with the placement estimate, read
one corner at a time; on closure-1's tree stage the same reading gave 318
pins over 60 ps, worst 109.3 ps, against sign-off's 399 pins and 109.0 ps
on the routed database.

.. list-table::
   :header-rows: 1

   * - leaves
     - clock pins over 60 ps at TT
     - worst slew at TT (ps)
     - clk_core insertion at SS, latest / mean (ps)
     - clk_core setup at the stage (ps)
   * - 60 sinks within 60 um (closure-1)
     - 159
     - 189.2
     - 392.8 / 323.6
     - +10.8
   * - 40 sinks within 50 um
     - 103
     - 162.7
     - 372.6 / 315.2
     - +11.6
   * - 30 sinks within 40 um
     - 32
     - 162.4
     - 379.3 / 317.5
     - -5.0 (2 endpoints, repaired later at global route)

With 30 sinks within 40 um, 32 pins remain over 60 ps, on three nets: a
clk_link leaf that reaches 14 ITP receive flops 80 um east of its buffer,
the tree's wire buffer behind it that reaches ten more 100 um west, and a
clk_core leaf at 64 ps. The latest clk_core sink is a bank's write data
register north of the bank row, behind a level-5 buffer 65 um from its leaf.
Commit b789443 takes 30 within 40 and buffers every group of sinks that lies
over 30 um from its leaf's driver.

The tree stage of commit b789443 itself, on its own placement of the RTL of
commit dffd17f, left no clock pin over 60 ps at TT (worst 58.5 ps) and
clk_core's registers at 296.8 to 375.4 ps at SS (mean 320.8 ps), clk_link's
at 199.1 to 232.1 ps. The latest clk_core sinks are bank 13's write data
registers north of the bank row: the level-5 buffer stands 71 um west of a
wire repair buffer that feeds 12 leaf buffers, whose input slew is 106 ps.
Commit bd06b59 moves such wire buffers to the middle of their leaves; on the
same placement that took the leaves' input slew to 52 ps but lengthened the
wire ahead of it, and the latest sink stayed at 373.7 ps (a retry queue
register, behind the same level-5 buffer). The latest sinks lie behind a
level-5 buffer 60 to 120 um from its leaves, which the tree builder places;
insertion under 350 ps is not reached by these changes in the placement
estimate (the routed tree of run closure-2 met it: 348.3 ps).

The same tree stage timed the TX taken count's crossing into clk_core as a
clk_link to clk_core path (-60.9 ps setup, -102.8 ps hold at FF): synthesis
had merged the Gray count's top flop into the binary count, which the
crossing's bound does not name. Commit bd06b59 marked the Gray flops to be
kept; synthesis then kept the flop but still drove the synchronizer from the
count's. Commit b300971 loads the Gray count a link cycle after the count,
as the FIFO's pointers are loaded, and synthesis keeps all eight.

Run gr-screen-trial: screens from the global routes
---------------------------------------------------

Run closure-2 placed without a screen, and its global route (the flow's, with
repair) showed 20 bins over 0.85 and 6 over 0.9 of the horizontal tracks
(``scripts/route_congestion.py``), the worst at x 40 to 45 um, y 90 to 95 um
(1.14). Its detailed routing then left 3,684 violations after the fifth pass,
2,353 of them in the 10 um bins at x 30 to 50 um, y 70 to 100 um, that is in
and beside those bins.

Closure-2's scan-swapped database was placed again with two screens of 60%
over the bins that its global route showed over 0.9 (x 30 to 55 um, y 75 to
100 um, and x 80 to 95 um, y 55 to 70 um), legalized and stitched by the
committed stages at 3 threads, and routed globally with the flow's layer
settings but no repair:

.. list-table::
   :header-rows: 1

   * - placement
     - bins over 0.85
     - bins over 0.9
     - worst bin
     - clk_core at placement (ps)
   * - closure-2, no screen (its global route stage)
     - 20
     - 6
     - 1.14
     - +13.6
   * - screens of 60% over closure-2's bins over 0.9
     - 6
     - 0
     - 0.9
     - +3.9

Screens placed from the global routes of the same netlist, unlike screens
placed by rules or by cell counts, lowered the peak without raising a new one
at their edges. The flow does not do this yet: it needs a global route inside
the placement stage, then the screens, then placement again.

The same rule inside the placement stage (a first pass, a global route of
it at 3 threads in 7 minutes, screens of 60% over each group of bins over
0.9, grown by a bin, and a second pass) found 4 bins over 0.9 after the
first pass and set one screen (x 30 to 50 um, y 75 to 100 um). After
legalization, stitching and a global route without repair, 9 bins stood
over 0.85 and none over 0.9, with clk_core at +6.1 ps after placement.
