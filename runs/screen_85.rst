Density screens from bins over 0.85: run screen-85
===================================================

Run ``screen-85`` asked whether screening more of the first pass's crowded
bins would give ring control's area room. It placed the RTL of commit
90fe456 (run mend-3's) from synthesis to global routing with one change to
``flow/global_place.tcl``, not committed: ``screen_limit`` 0.85 in place of
0.9, so that every group of 5 um bins over 0.85 of the horizontal tracks in
the first pass's global route got a screen of 60% density. It ran at 3
threads beside run mend-3's detailed route, so its placement is not the one
that 8 threads would give.

The first pass gave six screens (mend-3: two), over x 15 to 30 um, 30 to 55
um and 60 to 80 um at y 60 to 100 um, and over x 105 to 125 um, y 75 to 95
um.

.. list-table:: Global route, against run mend-3
   :header-rows: 1

   * - figure
     - screen-85
     - mend-3
   * - tracks used
     - 42.43%
     - 37.90%
   * - 5 um bins over 0.85 and over 0.9
     - 163 and 95
     - 47 and 15
   * - fullest bin
     - 1.30 at x 5 to 10 um, y 15 to 20 um
     - 0.97 at x 55 to 65 um, y 80 to 85 um
   * - legalization after the repairs
     - 96 and 214 cells outside the default window, moved up to 87.2 and
       120.7 um
     - bank 8's flops and buffers and the register port's corner
   * - clk_core setup after repair
     - -1,425.3 ps, 312 endpoints; hold -9.5 ps at FF
     - -31.7 ps, 10 endpoints; hold +8.8 ps at FF

The screens pushed the cells they held off into the free corners of the
core, where the bins then overflowed, and the repairs' legalization moved
hundreds of cells far from their nets. More screens are not a way to give
ring control room; the flow keeps ``screen_limit`` 0.9.
