Run release-1.0
===============

Run release-1.0 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 1bef2dd (release 1.0) with an empty build folder, at 8
threads, with detailed routing at 12. Synthesis through detailed routing ran
in that command; it was then stopped as the func ECO began and started again
as ``make signoff SIGNOFF_ARGS=--record FINAL_FROM=13_detail_route``, since
detailed routing had taken 141 minutes and the ECO route of the whole block
takes about as long, so that a sign-off of the ECO route's result would not
have ended in the time the run had. The final database is therefore the
detailed route, and the hand-off views were built from it. The func, shift
and capture ECO stages ran beside the sign-off on the same detailed route, at
6 threads; their route did not run.

.. image:: release_1_0_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 396 s
     - 84,915 cells
   * - global placement
     - 923 s (beside a CI rehearsal)
     - first pass: 4 bins over 0.9 and 8 over 0.85 of the horizontal
       tracks; one screen of 60% over x 30 to 50 um, y 75 to 100 um; second
       pass at density 0.88 (as in closure-3)
   * - clock trees, shift and capture hold
     - 704 s, 363 s, 229 s
     - 5,462, 1,821 and 24 hold buffers (as in closure-3)
   * - global route
     - 891 s
     - no overflow (M2 57.8%, M3 53.2%, M4 45.8%); clk_core +1.1 ps, hold
       +10.0 ps at FF; 29 pins over the slew limit at SS; 96,566 cells
       without taps and macros (as in closure-3)
   * - detailed route
     - 8,445 s, 32.5 GB
     - 56,647 / 18,372 / 16,352 / 2,601 / 1,010 / 667 / 429 / 247 / 201 /
       163 / 62 / 42 / 26 violations after its twelve passes; closure-3's
       detailed route of the same global route gave 18, so the router does
       not repeat exactly at 12 threads
   * - func ECO (not in the final database)
     - 926 s
     - 111 nets repaired for slew with 163 buffers, 15 cells resized, 2
       setup resizes, 336 hold buffers; 0 routed cells moved
   * - shift and capture ECO (not in the final database)
     - 1,167 s and about 660 s
     - 34 hold buffers in shift, none in capture; 1,019 nets without wires,
       all guided

The 26 routing violations lie on ring control nets at x 12 to 66 um, y 73
to 82 um, in the north-west of the band (one on a transmit engine net at x
93 um): 10 end-of-line keep-out, 8 metal spacing (7 on M3 against a rail), 5
shorts, 2 end-of-line spacing and one V3 cut spacing.

Sign-off
--------

Verdict SIGNOFF FAIL: 22 checks passed; slack and drc failed only on pending
rows with nothing left under them (setup, output hold in shift and the DRC
rules), which are removed since; routing (26 violations), lvs (4 shorts at
those violations) and electrical (219 slew pins at SS, worst 404.5 ps) were
open, and hold missed by 6.0 ps at FF in each mode (2 to 4 endpoints, the
event queue's write data into its macro). runs/signoff.csv holds the
figures.

- setup: met in every mode, +17.6 ps at SS in func and capture, +107.2 ps
  in shift
- clocks: 30 of 30 items; clock slew 46.8 ps at TT; the project's clock
  tree check gave clk_core 349.9 ps of insertion and 66.1 ps of skew behind
  the OCC's gate, clk_link 227.1 ps and 44.3 ps
- static drop 1.62%, power 74.6 mW at the workload, DRC 0 markers on the
  sampled windows outside the stock classes
- bench, coverage (99.15% lines, 98.61% branches), mutants (93.3%, 90%),
  gatesim, crossings (31 of 31), equiv and rtl pass

The own checks passed or were listed, and every own test rejected its bad
inputs. Views: every view was built and the views check passed. ``make
signoff`` took 106 minutes after detailed routing, beside the ECO stages.

The pending rows were updated from these figures; the run of ``signoff run
--only slack,electrical,lvs`` that would confirm them was stopped before it
ended, so the updated list is not yet confirmed by a run.
