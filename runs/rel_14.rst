Run rel-14
==========

Run rel-14 takes run rel-13's build (``rel_13.rst``) on from its ECO route
with the slew ECO stage (``flow/eco_slew.tcl``, commits f089e59, e4c1b9e
and bc1e56c), in the same clone: ``make signoff SIGNOFF_ARGS=--record``.
The stage keys of synthesis to the ECO route were unchanged, so their
databases stood, and the slew ECO ran as the first new stage; it failed each
time (below), so the threshold swap (now ``19_vt_swap``), the final stage,
the views and sign-off after it did not run. The RTL is commit b901a3e's,
the mended RTL of release 1.2's successor.

The slew ECO
------------

On the ECO route's wires, read from the ECO route stage's own extraction
(the same figures as sign-off's: ``u_ring_ctrl/_34716_/B`` at 339.6 ps in
both), 19 cell pins were over the stage's 310 ps target at SS, on 7 nets.
The stage's edits (``build/flow/reports/18_eco_slew_edits.txt``):

.. list-table::
   :header-rows: 1

   * - edit
     - net
     - what
   * - SLVT twin
     - ``u_ring_ctrl/_13129_``, ``_13698_``, and the net of ``_32032_``
     - the drivers ``_31090_``, ``_32039_`` and ``_32032_``, NAND2x1 RVT to
       SLVT; this left 13 pins over the target
   * - spare ``spare_g41_buf4`` (BUFx4, RVT)
     - ``u_ring_ctrl/_17822_``, BUFx2 ``_20744_`` at x 57.0, y 85.7 um to
       10 loads from x 11.6 to 105.5 um
     - the spare at x 86.5, y 81.7 um takes the 8 eastern loads
       (``_34716_``, ``_34713_``, ``_31290_``, ``_31269_``, ``_31263_``,
       ``_31252_``, ``_31251_``, ``_20745_``)
   * - spares ``spare_g50_buf3``, ``spare_g50_buf4`` (BUFx4, LVT) and
       ``spare_g50_buf2`` (BUFx2, LVT)
     - ``u_bank_array/_1617_``, ``_1611_``, ``_1596_``: AO22x1 drivers at
       y 111 to 113 um, each with one AO221x1 load at y 10 to 12 um
     - each spare, at x 83 to 84 um, y 63 to 64 um, halfway down, drives
       the load

That made 10 changed nets (the 4 split nets, the 4 new ones and the 2 tie
nets of groups 41 and 50). The router was given guides for those nets only,
and the 101,400 routed nets kept their wires without guides.

The first form of the stage (commit f089e59) stopped three times in the
router's first pass with DRT-1231, a pin without access point, each time at
the SE pin of a scan flop whose net had kept its wires, far from any changed
net: ``u_sched/owed_ep_q[0][6]``, then ``u_ring_ctrl/rel_q[372]``, then
``u_ring_ctrl/count_q[315]``. Taking the named net's wires off and giving it
back its guides from the ECO route's database let the route pass the first
stop, but each attempt cost 15 to 20 minutes, and the third stop ended the
stage. Commit e4c1b9e therefore takes the wires off all 269 nets into scan
flops' SE pins before routing and gives them back their guides. At 8
threads the router then ran its first pass through without a stop: 8,453
violations after the first pass, then 1,201, 667, 116, 54 and 53; in the
seventh pass (the router's stubborn-tile pass) its memory rose from 30.5 to
above 47 GB, and the kernel's out-of-memory killer ended it. Commit bc1e56c
runs the stage at 6 threads.

At 6 threads (commit bc1e56c) the route ran the same way, pass for pass:
18 minutes for the first pass (13 at 8 threads), 8,453 / 1,201 / 667 / 116 /
54 / 53 violations after the first six passes, at 30.5 to 32.2 GB. In the
seventh pass, the stubborn-tile pass, the memory rose again from 32.3 GB at
5 minutes to 39.2 GB at 6.7 minutes and 46.8 GB at 8.3 minutes, and the
kernel ended the stage at 13:46 on the machine's clock, as at 8 threads.
The fewer threads did not lower that pass's growth, which came to about 15
GB both times. The stage wrote nothing, so the threshold swap, the final
stage, the views and sign-off did not run.

Commit 0e169d0 then left the slew ECO out of the default flow. In the same
clone, ``make -C flow final`` at that commit ran the threshold swap from
``17_eco_route`` (230 cells swapped, setup +15.3 ps at SS, hold +6.5 ps at
FF, as in run rel-13) and the final stage, which wrote the GDS; the views
and sign-off were not run on it.

.. list-table:: Attempts of the slew ECO
   :header-rows: 1

   * - commit
     - threads
     - outcome
   * - f089e59
     - 8
     - 3 stops with DRT-1231 at scan flops' SE pins (retries 2 and 3 after
       the named nets' wires came off); the stage failed after 52 minutes
   * - e4c1b9e
     - 8
     - 269 scan enable nets routed again from their guides; no stop; 53
       violations after 6 passes; out of memory in the seventh pass, 52
       minutes in
   * - bc1e56c
     - 6
     - the same passes and counts; out of memory in the seventh pass, 67
       minutes in

The 53 violations after the sixth pass, from the router's summary (the same
in all three passes that reached it): metal spacing 17 on M1, 21 on M2 and 1
on M3; shorts 4 on M2, 1 on V2 and 4 on M3; end-of-line keepout 3 and
end-of-line spacing 1 on M3; 1 recheck on M2. M1 is not a routing layer
here, so the 17 on M1 lie at cell pins. Their places are not known: a trial
of the same stage in a scratch folder with ``-droute_end_iter 6``, meant to
write the violation report after the sixth pass, still began the seventh
and was stopped at 47.4 GB; and no step report of the router
(``-drc_report_iter_step 4``, which wrote ``-4.rpt`` files in detailed
routing and the ECO route) was found in either build folder.

Result
------

The run is not signed off, and sign-off was not run on it. The slew ECO as
it stands does not finish on this machine: re-routing the scan enable nets
from their guides, which cures the router's stops, leaves about 50
violations after six passes, and the router's stubborn-tile pass on them
needs more memory than the machine's 48 GB with 101,400 nets kept as
routed. The edits themselves (3 SLVT twins, 4 spare buffers) were not
measured on routed wires.

What the next attempt can change, from what these runs showed: re-route
fewer nets than all 269 scan enable nets (only those whose pins lie in the
changed nets' area, with the retry for the rest), so that the router's
first passes leave fewer violations for the stubborn-tile pass; or end the
router after its sixth pass and route the violations' nets again in a
second, smaller session. Neither was tried.
