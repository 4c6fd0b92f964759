Trials: room for ring control at placement and global routing
================================================================

Run mend-4 (``mend_4.rst``) stalled in detailed routing around the one
density screen of its placement. The trials below asked whether ring
control's area can be given room as a whole, judged at global routing by the
horizontal track use of 5 um bins (``scripts/route_congestion.py`` on the
guides of ``12_global_route.odb``) and by setup. Each ran in a worktree of
commit b146b7a (the RTL, constraints and flow of mend-4) with one change to
the flow that was not committed, at 8 threads, from synthesis to global
routing; the stages before the changed one gave the same databases as
mend-4's. Only the last, which leaves OA33x2 out of synthesis, was
adopted.

.. list-table:: At global routing, after its repairs
   :header-rows: 1

   * - trial
     - change
     - bins over 0.85 / 0.9, fullest
     - clk_core WNS at SS (ps)
     - outcome
   * - mend-4
     - none (one screen of 60% over the first pass's group of bins over 0.9)
     - 27 / 8, 1.04 at x 55 to 65 um, y 80 to 85 um
     - -12.0 (3 endpoints)
     - detailed routing stalled at 2,087 after pass 8
   * - footprint
     - in place of the screen, each 5 um bin where ring control's cells held
       half the cell area or more in the first pass (159 bins, 3,975 um2)
       screened at 80%
     - 26 / 11, 1.03 at x 40 to 45 um, y 80 to 85 um
     - -82.2 (35 endpoints, TNS -1,273.8)
     - worse; the placer raised the uniform density elsewhere from 0.89 to
       0.93, and track use 37.81% (mend-4: 36.69%)
   * - route relief
     - at global routing, a first route; each bin over 0.85, grown by a bin,
       given 20% less capacity on M2 to M7 (24 bins on mend-4's placement,
       15 on the footprint placement)
     - not reached
     - not reached
     - the router was still removing overflow after 23 (and 21) extra
       iterations, 16 minutes; stopped
   * - rounds
     - screens from up to three rounds of place and route, a new group that
       touches an earlier screen joining it
     - 44 / 17, 1.05 at x 70 to 75 um, y 80 to 85 um
     - -42.5 (15 endpoints, TNS -330.0)
     - worse; the second round joined the three new groups and the first
       screen into one screen over x 10 to 70 um, y 75 to 100 um, and the
       congestion moved to its east edge
   * - padding 4
     - four sites of padding on each side of OA33x2 in place of two, from
       detailed placement on (mend-4's global placement)
     - 30 / 8, 1.04 at x 60 to 65 um, y 80 to 85 um
     - +4.6
     - the map of mend-4, as the global placement is the same; detailed
       routing read 68,183 violations after its first pass (mend-4: 67,242)
       and was stopped in its second, for the trial below
   * - no OA33x2
     - OA33x2 left out of synthesis and repair; ring control 19,419 cells
       (mend-4: 19,197); one screen, over x 40 to 55 um, y 75 to 90 um, from
       a first pass with 3 bins over 0.85 and 1 over 0.9 (mend-4: 6 and 4)
     - 19 / 5, 0.94 at x 85 to 90 um, y 45 to 50 um; track use 35.64%
       (mend-4: 36.69%)
     - -20.6 (6 endpoints, TNS -115.6; the receive engine's
       ``state_raddr_q`` from one state register), hold +10.0 at FF
     - adopted (``flow/Makefile``, ``flow/setup.tcl``); continued into
       detailed routing (132 violations after pass 8, then ended by a
       restart of the machine), and laid out again from an empty build as
       run rel-13 (``rel_13.rst``)

In the rounds trial, the placement stage's own maps read 11 bins over 0.85
and 4 over 0.9 after the second pass (mend-4's second pass, routed the same
way: 10 and 4, with its three groups at the bins where mend-4's detailed
routing later failed) and 10 and 2 after the third. Its failing setup
endpoints at global routing were the receive engine's ``write_data_q[0]``
bits from the register ``u_rx_engine/_10612_`` (also the worst of the
footprint trial and of run screen-50), and two max-delay paths of the
register port's crossing at -47.7 ps, through chains of hold buffers.

Where detailed routing fails. Of the 2,087 markers after pass 8 of mend-4,
932 lie on M2, 485 on M3 and 404 on M4, and fewer than 200 above. The
standard cells under or beside the 1,440 markers on M1 to M3 and V1 to V2
are 319 instances, 197 of them OA33x2 (ring control has 1,036 of them among
its 19,197 cells). The OA33x2 cells, whose seven pins in ten sites gave
them two sites of padding on each side after run route-82k, are still where
the router fails. This led to the last two trials.
