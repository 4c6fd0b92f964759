Run rel-15
==========

Run rel-15 lays out commit 6842bf6 from a clean clone with an empty build
folder, at 8 threads with detailed routing at 12, with ``make layout``,
which was to be followed by the chain ends, the whole sign-off with
``--record``, the views and the project's own checks. The commit holds the
ring restart after a disable that met a leaving packet
(``rtl/ring_ctrl.sv``), the ECO func stage's slew repair at a 30% margin in
place of 20%, and the threshold swap's SLVT twins for the drivers of nets
over 310 ps at SS (``flow/vt_swap.tcl``), for run rel-13's 11 slew pins.
The clone was moved on to commits 6c7590d and a3873ff for the ECO func
stage's second and third tries; the commits in between change only the
bench, the documents and ``signoff/pending``, none of them a stage input.
The run started at 22:30 on the machine's clock, beside the bench,
coverage and mutant checks and a CI rehearsal (2,590 s) during synthesis
and placement, so those stages took longer than an unshared run's.

.. image:: rel_15_placed.png

The picture is the detailed placement (``build/flow/reports/placed.png``),
with the spare groups in red; the density screen's thinned cells are the
pale patch in the upper left of the channel. No routed picture was drawn,
as the run did not reach the final stage.

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 437 s
     - 87,123 cells (rel-13: 86,476), ring control 20,182 (19,419);
       SLVT share 25.2% of cells before placement
   * - global placement, detailed placement
     - 839 s, 619 s
     - first pass: 7 bins over 0.85 and 1 over 0.9 of the horizontal
       tracks (rel-13: 3 and 1), the same density screen of 60% over x 40
       to 55 um, y 75 to 90 um; 2,025 spare cells in 75 groups, 215.4 um2
       (1.76% of 12,225.7 um2), the farthest 5.8 um from its site
   * - clock trees, shift and capture hold
     - 746 s, 422 s, 180 s
     - clk_core -5.7 ps after the trees, 5,412 hold buffers (rel-13:
       -10.0 ps, 5,346)
   * - global route
     - 1,325 s
     - no overflow (36.08% of the tracks; rel-13 35.95%); 719 hold
       buffers on the new route; both legalizations after repair needed
       the flow's wider window. After repair clk_core -3.9 ps (4
       endpoints; rel-13 -2.1 ps), every max-delay crossing met (+302.2
       ps; rel-13 -35.9 ps), hold +10.0 ps at FF
   * - detailed route
     - 11,238 s, 33.5 GB
     - 60,957 / 19,067 / 17,917 / 2,860 / 1,095 / 666 / 505 / 407 / 319 /
       298 / 230 / 128 / 32 / 26 / 26 / 24 / 20 / 20 / 8 / 8 / 3 / 3 / 2 /
       2 / 2 in the router's reports: 2 left at the end of pass 24, both M3
       metal spacing to VSS at x 44.63 um, y 93.4 and 93.9 um in ring
       control (``u_ring_ctrl/_13604_``, ``_09242_``). From pass 8 on, 268
       of the 319 violations lay in the 10 um square at x 40 to 50 um, y
       90 to 100 um, just north of the placement's density screen, and
       from pass 16 on all but one lay within 1 um of x 44.3, y 93.4 um.
       Rel-13 reached 0 at pass 15 in 5,591 s
   * - ECO func, first try (commit 6842bf6)
     - about 17 min
     - stopped in its listing of the changed nets guided more than 40 um
       beyond their pins (``invalid command name "NULL"``): the list items
       were strings, so a name with escaped brackets (``rx_ev_data\[27\]``)
       lost its backslashes before findNet. Commit 6c7590d keeps each item
       a list
   * - ECO func, second try (commit 6c7590d)
     - about 16 min
     - before repair, in the flow's extraction, 556 slew violations at the
       30% margin; 682 buffers on 377 nets and 246 resized cells, then 10
       cells resized for setup and 250 hold buffers; 2,189 nets changed or
       new (rel-13 at 20%: 360 buffers on 206 nets, 1,176 nets). The
       incremental global route ended with congestion and guided 35
       changed nets more than 40 um beyond their pins and 3 more than 70 um
       (``u_ring_ctrl/net12681`` 71.7 um, ``net13275`` 78.3 um,
       ``net13263`` 79.4 um, each driven by a BUFx2 repeater of the slew
       repair), so the stage stopped on its own check (rel-13: 8 nets
       over 40 um, up to 65.0 um)
   * - ECO func, third try (commit a3873ff)
     - about 15 min
     - 263 slew violations at the 20% margin; 407 buffers on 226 nets and
       62 resized cells, 249 hold buffers; 1,363 nets changed or new
       (worst slack before repair +3.8 ps setup, +1.1 ps hold). The
       incremental global route guided 2 changed nets more than 40 um
       beyond their pins, and 1 more than 70 um: ``u_ring_ctrl/net12990``,
       82.2 um, a 2-pin net driven by the slew repair's repeater
       ``wire12992`` (BUFx2). The stage stopped on its check again

Slew margin. The 30% margin was meant to repair, before the ECO route, the
nets whose slew grows when the ECO route routes them again (rel-13: 11 pins
up to 19.7 ps over 320 ps on nets that the 20% repair had passed). On this
placement it nearly doubled the repair, and most of the new repeaters lie in
ring control's crowded area north of the density screen, where the
incremental global route sent their nets round the congestion. Such
detours are what broke the slew limit after the ECO route in run mend-2,
and the guide check stops beyond 70 um for that reason, so commit a3873ff
returns to 20%. At 20% the stage still stopped, on a single repeater net
guided 82.2 um beyond its pins, so the detours come from the congestion
around that spot more than from the margin. The threshold swap's new step, which gives the drivers of
nets over 310 ps at SS their SLVT twins, stays; it has not run on a routed
database yet.

Detailed routing took twice rel-13's time and ended at 2 violations, both
in one spot of ring control at x 44.6, y 93.4 to 93.9 um, where the ring
restart's logic added to the crowding: ring control has 763 cells more than
in rel-13. The ECO route routes every net again from the guides and is
judged against these 2.

State at the end of the record
------------------------------

The run ended there, at the ECO func stage's guide check, with the
databases through the detailed route written; the ECO route, the threshold
swap, the final stage, the views and sign-off did not run, and no figure
of this run was recorded in ``runs/signoff.csv``. The next step is at the
placement: the crowded spot lies at x 40 to 50 um, y 90 to 100 um, just
north of the density screen of 60% over x 40 to 55 um, y 75 to 90 um, and
both the detailed route's last violations and the detoured nets are
there. Widening the screen north over that spot, or taking back some of
ring control's 763 added cells, means a new run from global placement;
neither was tried.

RTL checks of commit 812f077 (the ring restart with its test), on the RTL
alone: bench 18 of 18 items (``signoff run --only lock,design,bench``),
coverage 98.46% of lines and 97.88% of branches, mutants 93.3% (28 of 30)
and 95% in control (19 of 20), the survivors those already listed in
``signoff/pending``. A CI rehearsal of 812f077 (.ci/run in a fresh clone
with an empty HOME, beside this run) passed in 2,590 s.
