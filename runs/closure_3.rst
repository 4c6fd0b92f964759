Run closure-3
=============

Run closure-3 lays out commit d5d7b7a: the RTL of commit b300971, as in
closure-2, with global placement screening the bins that a first pass's
global routes fill (commit d0e51f3), and the ECO stages to their end. It ran
in a clean clone of d5d7b7a: ``make -C flow route``, then ``make -C flow
eco``, then ``make signoff SIGNOFF_ARGS=--record``, all at 8 threads, with
detailed routing and the ECO route at 12. The stages are keyed by the
content of their inputs; the clone's build folder started with closure-2's
stages up to the scan flop swap, whose inputs (RTL, synthesis settings,
floorplan, macro, grid and swap scripts) are the same in content at both
commits, so synthesis and those stages were not run again. Every stage from
global placement on ran in this run.

What changed since closure-2
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - change, and where it was judged first
   * - placement
     - global placement routes its first pass globally, maps the horizontal
       track use per 5 um bin (``scripts/route_congestion.py``) and places
       again with a 60% density screen over each group of bins over 0.9
       (run gr-screen-trial in closure_2_trials.rst)
   * - ECO
     - run to its end: slew, setup and hold repair in func, hold in shift
       and capture on the extracted wires, then the ECO route, whose result
       the final stage takes. The ECO route of d5d7b7a stopped (see ECO
       route below); commit 1bef2dd routes the whole block again from the
       guides, and the run went on from that stage at 1bef2dd

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement
     - 523 s
     - first pass: 4 bins over 0.9 and 8 over 0.85 of the horizontal
       tracks; one screen of 60% over x 30 to 50 um, y 75 to 100 um (ring
       control's slot lookup); second pass at density 0.88
   * - detailed placement
     - 257 s
     - 88,259 cells without taps and macros
   * - clock trees
     - 354 s
     - 5,462 hold buffers; clk_core +3.6 ps, hold +4.4 ps at FF
   * - shift and capture hold
     - 206 s and 138 s
     - 1,821 and 24 hold buffers
   * - global route
     - 591 s
     - no overflow (M2 58.1%, M3 53.5%, M4 45.9%); no bin over 0.9 of the
       horizontal tracks, 12 over 0.85 (``scripts/route_congestion.py`` on
       its database); clk_core +1.1 ps, hold +10.0 ps at FF; 29 pins over
       the slew limit at SS; 96,566 cells without taps and macros, 82% of
       the core with the macros
   * - detailed route
     - 4,596 s, 32.9 GB
     - 56,814 / 17,521 / 16,439 / 2,823 / 1,195 / 798 / 548 / 412 / 274 /
       114 / 24 / 18 / 18 violations after its twelve passes; the late
       passes took under three minutes each
   * - func ECO
     - 731 s
     - on the extracted wires: setup +16.3 ps, hold -7.9 ps before repair;
       113 slew nets repaired with 162 buffers, one setup endpoint resized,
       338 hold buffers; 975 nets to route, all guided, no routed cell
       moved
   * - shift ECO
     - 555 s
     - hold -13.8 ps before repair; 39 hold buffers
   * - capture ECO
     - 590 s
     - 2 hold buffers; 1,035 nets without wires in all, all guided
   * - ECO route, first
     - 1,077 s, 40.5 GB
     - stopped on signal 11 in its first pass (commit d5d7b7a: the 1,035
       nets without wires routed beside the detailed route's wires)
   * - ECO route, second
     - 4,604 s
     - 97,381 wires taken off; 56,771 / 17,440 / 15,791 / 2,093 / 871 /
       425 / 266 / 132 / 93 / 55 / 27 / 27 / 0 violations after its twelve
       passes

Routing
-------

Detailed routing ended at 18 violations, against 1,729 in closure-2, and
took 72 minutes against 197. Its late passes took under three minutes each,
against 21 to 31 minutes in closure-2, where they worked on one clump. The
18 lie at x 17 to 88 um, y 69 to 88 um, in the north-west of the band
where closure-2's clump was, and one at ``u_tx_engine`` (x 185 um): 8 metal
spacing on M3 (6 of them against a VDD or VSS rail), 4 end-of-line keep-out
and 2 end-of-line spacing on M2 and M3, 3 shorts (two on M2 between ring
control nets, one on M4 against VDD) and one cut spacing on V4; 17 of them
on ring control nets.

ECO route
---------

The hold stages left 1,035 nets without wires, each with guides to every
pin, and moved no routed cell. The ECO route of commit d5d7b7a routed them
beside the detailed route's wires. In its first pass the router reported
24,340 nets whose wires did not reach their pins ("pin not visited"), among
them nets that no repair touched (for example ``u_link_tx/net10910``, whose
guides and wires were those of detailed routing), then broke the
connectivity of 123 nets (``cfgw_data[8]``, ``clk_cfg``, ``acc_addr[1]``)
and stopped on signal 11 after 18 minutes at 40.5 GB. The guides of the
untouched nets were the same in the detailed route's and the ECO's
databases, so the fault lies in the router's handling of the existing
wires; its cause inside the router was not traced. Commit 1bef2dd takes
every signal wire off and routes the whole block again from the guides: the
routed nets keep the global routes that detailed routing followed, and the
changed nets have the guides of the hold stages. That stage ran at 1bef2dd
in the same clone and ended at 0 violations after its twelve passes, where
detailed routing had left 18: the 18 lay in routes that the whole-block
pass laid anew.

End of the run
--------------

The run ended after the ECO route: the final stage, the views and the
sign-off did not run, because the machine that held the clone and its build
folder was replaced and the build was lost. Run release-1.0
(release_1_0.rst) repeats the whole flow from an empty build folder at
commit 1bef2dd and carries the sign-off. The figures above come from this
run's logs as read while it ran; the logs themselves are gone.
