Clock trees of place-80k
========================

Run ``cts-80k`` built the clock trees on the detailed placement of place-80k
with ``flow/cts.tcl``, then repaired setup and hold. Four trials on the same
database decided the structure of the stage. Figures are at SS with
placement-estimated parasitics, clock wires estimated on M5, and late arrivals
with the SDC's 5% derate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk_core register arrivals (ps)
     - macro clock pins (ps)
     - hold buffers
   * - 1
     - stock tree builder, macro clock pins taken off and hung on a leaf
     - 247 to 604
     - up to 604
     - not run
   * - 2
     - ICGs sized up, OCC held in place, the macros' clock gates hung on a leaf parent
     - 190 to 441
     - up to 441
     - not run
   * - 3
     - a BUFx16f at each fast clock port and OCC mux output, trees built only below the OCCs
     - 291 to 377, mean 315
     - 335 to 377
     - 13,068, one left unplaced (DPL-0036)
   * - 4
     - macro clock gates hung where the macro clock leads the registers by about 40 ps
     - 291 to 371, mean 320
     - 289 to 310
     - 4,009

In trial 1 the tree builder moved each OCC's mux, an AO21x2, to the middle of
its sinks, 107 um from the gate, and the RTL's ICGx1 drove that wire with
338 ps of slew. It also put the 28 clock gates in front of the macros on a
macro tree of their own, three levels deep against seven for the registers,
and delayed the register tree by five buffers to match it.

Trial 3 shows the cost of clocking a macro with its registers: the fakeram
inputs need 50 ps of hold, and 1,458 of the 1,641 hold misses before repair
were macro inputs, 20 to 70 ps short at FF. Their setup slack is over 800 ps,
so in trial 4 each macro clock gate is hung on the tree net whose driver
arrives about 85 ps before the registers' mean (40 ps of lead plus the gate),
and the hold repair fell to 4,009 buffers::

   [00:04:23] clk_core: mean arrival 314.2 ps at 12207 register clock pins
   u_bank_array/gen_bank\[10\].u_bank/u_sram/u_gate/u_icg on clknet_3_4_0_core_clk, driver at 222.5 ps for 229.2, 25.2 um away
   [INFO RSZ-0032] Inserted 4009 hold buffers.

After repair the stage met setup with +5.2 ps on clk_core and hold with
+2.5 ps at FF. The clock tree check (``scripts/check_clock_tree.tcl``) on
``9_cts.odb`` gave:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ps)
     - skew (ps)
     - skew without the OCC's own flops (ps)
   * - clk_core
     - 370.7
     - 343.8
     - 81.3
   * - clk_link
     - 187.4
     - 159.6
     - 14.0

Both targets (350 ps and 80 ps) are missed on clk_core. 487 register clock
pins arrive after 350 ps, mostly in the retry queue and the core side of the
RX FIFO, east of the middle. The five flops of each OCC that clock ahead of
its gate (the trigger synchronizer, the pulse counter and the gate enable)
arrive at 27 ps and make the skew figure. They time only against the gate
and against the clk_scan trigger.

Not done in this run: balancing the OCC flops into the tree, and trimming the
late eastern branches. Both are open items of the clock tree.
