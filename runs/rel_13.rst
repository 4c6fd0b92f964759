Run rel-13
==========

Run rel-13 lays out commit b901a3e, the RTL mends after release 1.2 with
OA33x2 left out of synthesis and repair (``ring_room.rst``), from a clean
clone with an empty build folder, at 8 threads with detailed routing and the
ECO route at 12: ``make signoff SIGNOFF_ARGS=--record`` with the default
``FINAL_FROM`` (``18_vt_swap``). It started at 02:33 on the machine's clock,
beside a CI rehearsal of the same commit (.ci/run on another clone with an
empty HOME, niced, which passed in 1,980 s) during synthesis and placement,
so the times of those stages are longer than an unshared run's.

.. image:: rel_13_routed.png

The picture is the final stage's drawing of the threshold swap's database
(``flow/routed_image.py``), the database that sign-off judged below.

Layout
------

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 242 s
     - 86,476 cells (ring control 19,419, scheduler 17,571); SLVT share
       24.5% of cells before placement
   * - global placement, detailed placement
     - 674 s, 339 s
     - first pass: 3 bins over 0.85 and 1 over 0.9 of the horizontal tracks,
       one density screen of 60% over x 40 to 55 um, y 75 to 90 um; 1,863
       spare cells in 69 groups, 198.2 um2 (1.63% of the 12,152.3 um2 at
       the start of detailed placement), the farthest 3.2 um from its site.
       The same figures as the no-OA33x2 trial
   * - clock trees, shift and capture hold
     - 452 s, 239 s, 129 s
     - clk_core -10.0 ps after the trees, 5,346 hold buffers (as in the
       trial); 1,930 hold buffers in shift and 44 in capture (trial: 40);
       clk_core -14.9 ps after capture hold
   * - global route
     - 1,104 s
     - before repair clk_core -178.2 ps and hold -37.9 ps; 26 resized cells
       and 3 buffers for setup, then hold buffers; on the new route 742 hold
       buffers; no overflow (35.95% of the tracks); both legalizations after
       repair needed the flow's wider window (the register port's cells in
       the south-west corner). After repair clk_core -2.1 ps (3 endpoints),
       one max-delay crossing of the register port at -35.9 ps
       (``u_cfg_port/hold_addr_q[10]`` to ``acc_addr[10]``, through 10 hold
       buffers; the worst hold path to the same pin at FF has 233.9 ps of
       slack in shift and in capture, read on this database), hold +9.8 ps
       at FF. After the ECO func stage's setup repair the worst slack
       was +22.9 ps. 20 bins over 0.85 and 7 over 0.9, the fullest 0.94
       at x 85 to 90 um, y 45 to 50 um. The trial's global route of the
       same placement gave clk_core -20.6 ps; the repairs at global routing
       do not repeat exactly between the two runs
   * - detailed route
     - 5,591 s, 33.6 GB
     - 62,046 / 19,995 / 18,038 / 2,878 / 1,033 / 472 / 282 / 240 / 196 /
       101 / 32 / 16 / 6 / 6 / 10 / 0 in the router's reports: 0 at the
       end of pass 15 (release 1.2: 178 after pass 8, 0 after pass 16;
       mend-4: 2,087 after pass 8)
   * - ECO func
     - 614 s (run again, see below)
     - before repair, in the flow's extraction, setup -26.2 ps and hold
       +4.3 ps; 240 nets over the slew limit at the 20% margin, repaired
       with 360 buffers on 206 nets and 62 resized cells; 27 setup
       endpoints repaired to +22.9 ps by 16 resized cells; 188 hold
       buffers; 73 cells resized, 0 routed cells moved; 1,176 nets
       changed or new, each guided over its pins. The incremental global
       route of the changed nets ended with congestion in ring control and
       guided 8 of them 40.4 to 65.0 um beyond their pins (the worst,
       ``u_ring_ctrl/net12988``, driven by a BUFx2 repeater of the slew
       repair)
   * - ECO shift, ECO capture
     - 373 s, 317 s
     - hold -12.8 ps at FF in shift before repair, 33 hold buffers;
       capture +9.8 ps before repair, 1 hold buffer (at the 10 ps margin);
       1,233 nets without wires in all, all guided, no routed net with a
       pin outside its guides

The first pass through the ECO func stage, at commit b901a3e, stopped on the
stage's own check of guide detours, whose limit was then 40 um: the 8 nets
above, on a detailed route with 0 violations. Commit edfbd5e lists the nets
beyond 40 um and stops only beyond 70 um (``flow/eco_hold.tcl`` gives the
reason; the spreading of run mend-2, up to 85.7 um, is still stopped), and
sign-off's slew check judges the routed wires. The run was taken on in the
same clone at commit edfbd5e with the same ``make signoff
SIGNOFF_ARGS=--record``; the stage keys of synthesis to detailed routing
were unchanged, so their databases stand, and the ECO stages ran again from
the detailed route with the same repairs. Commit edfbd5e changes only that
check against b901a3e. A rebuild from an empty build need not repeat this
run's global route exactly: this run's global route gave clk_core -2.1 ps
after repair where the no-OA33x2 trial, from the same placement figures,
gave -20.6 ps.

.. list-table:: Stages after the ECO capture stage
   :header-rows: 1

   * - stage
     - time
     - result
   * - ECO route
     - 6,773 s, 33.8 GB
     - every signal wire (100,173) taken off and the block routed again
       from the guides: 63,025 / 19,809 / 17,349 / 2,219 / 666 / 283 / 211
       / 137 / 106 / 63 / 23 / 9 / 8 / 7 / 7 / 7 / 1 / 1 / 1 / 1 / 1 / 0,
       0 at the end of pass 21. In the flow's extraction clk_core -90.8 ps
       (120 endpoints, all from ``u_ring_ctrl/cfg_hit_q[17]`` to ring
       control's ``rd_in_q``), where the ECO func stage had left +22.9 ps
       on the detailed route's wires, and 11 pins over the 320 ps slew
       limit at SS, 3.2 to 19.7 ps over: 9 in ring control, 2 in the bank
       array. Hold +6.5 ps at FF
   * - threshold swap
     - 257 s
     - 230 cells swapped to SLVT in two rounds: setup +15.3 ps at SS, hold
       +6.5 ps at FF; the 11 slew pins stay, as the swap changes no wire
   * - final
     - 51 s
     - the database, netlist, GDS and picture of the threshold swap;
       design area 26,384 um2 (84%); 1,863 spares, none missing or
       resized

Slew after the ECO route. Of the 11 pins over the limit, 7 are loads of one
net, driven by ``u_ring_ctrl/_20744_`` (BUFx2, already SLVT after the swap;
one of its loads, ``_20745_``, drives ``_17823_``, one of the 8 nets that the
ECO func stage guided far beyond their pins), and 3 are the inputs of the
ECO func stage's repeaters ``wire12720``, ``wire12709`` and
``load_slew12710``, driven by RVT NAND2x1 cells (``_31090_``, whose net
``_13129_`` is another of the 8, and ``_32039_``); the bank array's two are
AO22x1 inputs. A threshold swap of the drivers would reach only the 2 RVT
ones, so it was not added; the loads of ``_20744_`` need a larger driver or
a shorter wire, which means a placement change and another route.

Sign-off
--------

``make signoff`` built the views and renewed the chain ends in
``signoff/crossings.toml``; its sign-off step was then stopped and run by
hand as the same command with 14 jobs in place of 8 (``signoff run
signoff/usb_ep_engine.toml -j 14 --record --out build/signoff/full``, from
07:43), with ``make own-checks`` and ``make own-tests`` beside it.

Verdict SIGNOFF FAIL: 23 checks passed; failed: routing, drc, lvs and
electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
and record (17 figures written to the clone's runs/signoff.csv, which is
not committed, as the run is not signed off). Setup +15.3 ps at SS in func
and capture, +122.9 ps in shift; hold +6.5 ps at FF in every mode;
power 72.5 mW at the workload; static IR drop 1.53%; 101,827 placed cells,
13,750.2 um2 of standard cells (84.3%); 846,782 um of wire.

.. list-table:: Checks that failed
   :header-rows: 1

   * - check
     - items
     - what failed
   * - electrical
     - 16 of 19 passed
     - slew in func, shift and capture at SS: the 11 pins of the flow's
       report, the worst ``u_ring_ctrl/_34716_/B`` at 339.6 ps of 320
   * - drc
     - 2 of 10 passed
     - in the 66 of 330 windows that the deck ran on: V1.M2.EN.2 (25,419
       markers), M3.S.6 (3,570), M2.S.6 (837), V1.S.3 (33), M4.S.2 (6),
       M2.S.2 (4), M5.S.2 (2), each a rule that stock blocks do not
       break, the first ones listed at x 40 to 50 um, y 88 to 97 um in
       ring control's crowded area; and gds/wires, below
   * - routing
     - 5 of 25 passed
     - 47,354 violations in sign-off's routing check, most of them corner
       spacing (M2 2,542, M3 12,123, M4 6,325, M5 1,066) and a few end of
       line rules; its note: no wire of the database has a patch, as
       extract_parasitics drops them and the database must be written
       before it
   * - lvs
     - 6 of 7 passed
     - gds/wires: 13 wires, vias or pins of the database missing from the
       GDS, all on M2, for example at 9.114, 53.577 um, where the
       database's DEF holds a 3 nm M2 stub of ``u_pk_egress/_0693_``
       beside its via with no end extension

The cause of the routing and DRC failures is the threshold swap stage: it
extracts the parasitics of the ECO route, which drops the router's patch
wires from the loaded block, and then wrote that block as 18_vt_swap. The
ECO route stage writes its database before it extracts, and release 1.2's
final database was the ECO route's, so release 1.2 kept its patches; run
mend-2's threshold swap had met about 23,000 such markers in sign-off's
routing check. Commit 286eace applies the swap to a second copy of the
routed database, read without extraction, and writes that copy; the test
below shows the 13 wires missing from the GDS had the same cause.

Passed: placement, size, grid, structure, design, equiv, bench, coverage,
parasitics, corners, slack (57 of 57: setup and hold in every mode and
corner), crossings, macros, gatesim, power, ir, mutants, constrained,
clocks, exceptions and sdc. Not applicable: frozen, lock, rebuilt and
antenna. Also passed: rtl (7 of 7) and goals (5 of 5).

The own checks passed (scan shift of the 16 chains, four-state reset, OCC,
ITP latency, clock tree at SS, TT and FF, SLVT share, utilization and the
views check with 1,863 spares in 69 groups), and every own test rejected its
bad inputs.

Test of commits 286eace and a24e633
-----------------------------------

On this run's build, the threshold swap stage of commit a24e633 (286eace
with the swap list read back correctly; 286eace's own try stopped on its
check that each swapped cell has its old master in the routed copy) and
the final stage ran again from 17_eco_route, then ``signoff run
signoff/usb_ep_engine.toml -j 14 --only routing,drc,lvs --out
build/signoff/fix``. The stage swapped the same 230 cells (setup +15.3 ps
at SS, hold +6.5 ps at FF) and wrote the routed copy. Sign-off: lvs 7 of 7
passed (the 13 missing wires are gone), drc 3 of 3 passed and routing 6 of
6 passed. Electrical was not run again: the swap changes no wire, so the
11 slew pins stand, and they are what keeps this layout from SIGNOFF PASS.
The views and the other checks were not run on the new final database.
