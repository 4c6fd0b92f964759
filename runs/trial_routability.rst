Trial: routability-driven global placement
==========================================

Run ``trial-routability`` asked whether the placer's routability mode eases
the region of ring control where the detailed routing of route-82k converged
slowly. It started from route-82k's scan-swapped database
(``5_scan_swap.odb``) in a build folder of its own, with a copy of the flow
whose global placement added ``-routability_driven
-routability_target_rc_metric 0.72`` and whose detailed routing stopped after
two passes; every other stage ran as committed, all at 12 threads. It was not
adopted, and the flow is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - route-82k
     - trial-routability
   * - placer's weighted routing congestion (estimate)
     - not reported (mode off)
     - 0.836 at the first routability pass, 0.808 at the end; target 0.72
       not reached
   * - cell inflation by the routability mode
     - none
     - +0.02% (2.85 in the placer's report)
   * - global routing overflow, usage M2 / M3 / M4
     - 0; 55.1% / 53.7% / 46.6%
     - 0; 55.3% / 53.4% / 46.1%
   * - clk_core WNS and hold at FF at global routing
     - -0.7 ps, -19.6 ps
     - +6.8 ps, +2.7 ps
   * - violations after the first detailed routing pass
     - 53,947 (25 minutes)
     - 54,481 (18 minutes)

With the default target (1.01) the mode stopped at once, since the estimate
(0.836) lay below it; with 0.72 it inflated almost nothing, because its
congestion estimate does not single out the region. The first pass of
detailed routing is no better. The timing difference at global routing comes
from a placement that differs in its details, not from inflation. The trial
was stopped after that pass, so where its violations lay is not known.
