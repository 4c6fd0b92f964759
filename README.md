# usb_ep_engine

`usb_ep_engine` is the USB 3.2 Gen 2x2 isochronous and interrupt endpoint
engine of a capture-and-audio bridge chip. It moves endpoint data between the
video and audio packer (AXI4-Stream, 64 bits each way) and the link layer (32
bits each way), with a deadline scheduler over 16 endpoint slots, 32
per-endpoint rings in sixteen 256x64 banks, header CRC-16 and payload CRC-32
on both sides, and ACK, NRDY, ERDY, PING and retry handling. It is a flat
ASAP7 block with 22 SRAM macros, to be signed off at 900 MHz on clk_core (SS,
0.63 V, 100 C) in the functional, scan shift and at-speed capture modes.

![Routed layout](runs/route_screen_routed.png)

The picture is the routed layout of run route-screen (macros in two rows of
eight banks along the north and south edges, logic in the band between them;
M2 blue, M3 green and M4 orange wires, M5 to M7 pale, macros grey), drawn by
`flow/routed_image.py` in the final stage.

## Targets and results

The RTL is frozen at the commit named in the section RTL freeze below. The
figures come from run route-screen: `make -C flow route` and then
`make signoff SIGNOFF_ARGS=--record` in the checkout, on the RTL of commit
7a9115b, with the stages keyed by content (runs/route_screen.rst). The layout
and the sign-off run used the files of commit 0acaa41, and the own checks
those of commit 8e2b305, which gave the utilization check its floorplan
database.
Its final database is the detailed route, as the ECO route after it did not
work (see Status). The sign-off figures are those of `signoff run` in that
`make signoff` (verdict SIGNOFF FAIL, as its misses were not yet listed), and
runs/signoff.csv holds its main figures. A second `signoff run` of the same
database, with the misses listed, gave SIGNOFF OPEN: 21 checks pass, record
among them, and rtl, routing, ir, drc, lvs, slack, clocks and electrical are
open.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup slack, SS, 5% OCV | met in every mode | func -99.7 ps (583 endpoints, 542 of them the core reset's fanout), capture -44.2 ps (43), shift +916.7 ps | route-screen, signoff |
| clk_link setup slack | met | +410.7 ps in func at SS, from the flow's own extraction of the same database, which gives the signoff figure for clk_core | route-screen |
| hold, SS, TT and FF | met in every mode | worst -30.9 ps (shift, SS, at `scan_in[10]`); func and capture -20.8 ps at FF (37 endpoints) | route-screen, signoff |
| clk_core clock tree | 350 ps insertion, 80 ps skew | 382.5 ps and 356.4 ps; the OCC's five own flops clock ahead of its gate | route-screen, `make own-checks` |
| clk_link clock tree | 350 ps insertion, 80 ps skew | 202.0 ps and 174.2 ps | route-screen, `make own-checks` |
| clock slew | 60 ps | 62.5 ps at TT on four flops of the link OCC | route-screen, signoff |
| signal slew | 320 ps | 1,644 pins over at SS (worst 1.74 ns, the bank write data) | route-screen, signoff |
| cells | about 48,000 placed | 81,722 synthesized, 91,454 placed after the trees and repair, without taps and macros | route-screen, signoff |
| core outline | 1.5:1, 56% utilization | core 216.70 x 144.45 um at 56.0% of the area outside the macros; die 218.86 x 146.61 um, die_area_um2 32,087 | route-screen, signoff |
| SLVT share | at most 35% | 22.6% of standard cells | route-screen, `make own-checks` |
| routing | no overflow, no violation | no global overflow on M2 to M7; 26 violations after the bound of twelve detailed routing passes (97 min); signoff: 25 rule violations, 4 shorts | route-screen |
| DRC, LVS | kit deck clean, no short or open | 54 markers of M6.W.2 (maximum M6 width) on 66 of 330 windows; 3 shorts | route-screen, signoff |
| static IR drop | 3% on each rail | VDD 14.2%, VSS 7.7%; the northern row is fed only through the rails | route-screen, signoff |
| power at the workload | | 76.5 mW, of it 46.8 mW in the macros and 12.5 mW in the clock tree | route-screen, signoff |
| link_tx, link_rx words a link cycle | at least 0.99 | 1.000, 0.996 | route-screen, signoff bench |
| packer_in, packer_out words a core cycle | at least 0.99 | 1.000, 0.9915 | route-screen, signoff bench |
| ITP latency | constant, at most 6 link cycles | 3 link cycles for each of 25 ITPs | route-screen, `make own-checks` |
| bench | 12 runs at most, under 40 s | 12 runs pass (18 of 18 items) | route-screen, signoff |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | route-screen, signoff |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | route-screen, signoff |
| scan shift | every chain at its described length | 16 chains pass on the final netlist | route-screen, `make own-checks` |
| OCC simulation | programmed pulses, no short pulse, clean return | 384 runs pass | route-screen, `make own-checks` |
| four-state reset | no control output unknown after reset | passes on the final netlist | route-screen, `make own-checks` |
| gate-level bench | every run on both netlists, from random and all-ones starts | 24 of 24 items pass | route-screen, signoff |
| logic checks | size, structure, crossings, equiv, rtl | size, structure, crossings (28 items) and equiv pass; rtl fails on register names (listed) | route-screen, signoff |
| protocol models | complete within 5 minutes, no error | messages in 246 s, pipeline in 160 s, no error | make model on the frozen RTL |

## Status

The design is not signed off. Run route-screen built the frozen RTL to a
routed GDS and ran the whole `signoff run` in all three modes at SS, TT and
FF with the bump feed points, and the project's own checks on the final
netlist. Sign-off passed 20 checks and failed routing, ir, drc, lvs, slack,
clocks and electrical, with rtl open; each miss now stands in
`signoff/pending` with its figure and cause, and the run is SIGNOFF OPEN.
Of the own checks, only the clock tree check fails (listed).

Closed: the specification (doc/), the protocol models, the bench with 99%
line coverage, the whole RTL at full size with all 22 macros behind their
wrappers, the SDC of each mode, the flow from synthesis to GDS
(`make layout`), detailed routing in 97 minutes after the density screen
over ring control's slot lookup, the project's own checks with their bad
inputs (`make own-checks`, `make own-tests`), and `make signoff`.

Open, in the order the next run should take them:

- The ECO route does not work on the routed database. The ECO stages
  (`make -C flow eco`) repair setup to +20.2 ps and hold in all three modes
  on extracted parasitics, but routing the 3,000 to 4,700 nets that each
  stage rewires reported 2.5 million violations in its first pass. The final
  stage therefore takes the detailed route, and the func setup miss, the
  hold misses and the 26 routing violations stay. The same router on the
  unchanged routed database ended a pass with 89 violations, so the cause is
  in what the ECO stages change; not yet traced.
- The power grid has no VDD via stack from M5 to M8 north of the band, so
  the drop reaches 14.2%. Joining the macro grid's straps to M8 is on branch
  synth-flop-names; the M6 pads of the via stacks break the 640 nm M6 width
  rule (54 markers), so the stacks need M7 straps of their own.
- The signal slew misses (1,644 pins at SS): the placement stage repairs in
  a session with only the slow libraries, where it saw 367 violations; the
  same database with both corners loaded shows 26,742. Not yet traced.
- The rtl check pairs registers by name, and synthesis renames the flops of
  five widened memories. The rename after synthesis is on branch
  synth-flop-names and needs a full rerun.
- The clk_core tree misses both targets (382.5 ps, 356.4 ps of skew), the
  core reset's fanout misses setup on routed parasitics, and four chain
  inputs have no port buffer.
- The design is about 1.7 times the estimate of 48,000 cells, and 91,454
  after the trees and repair. Going further needs a change of architecture,
  for example ring state in a register-file macro, and that change needs a
  review.
- The bench's known weaknesses and the surviving mutants, with their
  reasons, are listed in `signoff/pending`.
- This is a flat block, so flat timing across a hierarchy does not apply.

## Building and testing

You need the installed tools: `signoff` (the project's sign-off command,
required for every check), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, and, for the
protocol models, the Debian package rumur.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/usb_ep_engine.toml --only lock,design,bench`,
the mutant and coverage checks, then synthesis and the flow through global placement and chain stitching,
which stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, then `signoff run --early` on the
placed database and the project's floorplan and scan check, with its run on a
bad input that must fail.

| target | what it does |
|---|---|
| `make bench` | lock, design and bench checks of `signoff` |
| `make mutants` | the mutant check of `signoff` |
| `make synth`, `make place` | synthesis, and the stages through detailed placement, in `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the layout, constraint, floorplan and scan checks |
| `make coverage` | the coverage check of `signoff` |
| `make layout` | every stage from synthesis through detailed routing to the final database, netlist, GDS and layout picture in `build/final` |
| `make -C flow eco` | the ECO stages after detailed routing (setup in func, hold in each mode, and the ECO route), outside the path to the final stage |
| `make own-checks` | scan shift, four-state reset, OCC, ITP latency, clock tree, SLVT share and utilization on the final layout |
| `make own-tests` | each of those checks on its bad inputs, which it must reject |
| `make signoff` | `make layout`, the renewal of the scan chain ends in `signoff/crossings.toml`, the whole `signoff run`, then the own checks and their tests; takes hours. `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make model` | the two Murphi models, outside CI |

`build/` holds every result and is not committed. A check of the project's
own that fails is listed in `signoff/pending` under its name (for example
`clock_tree`), and `make own-checks` then reports it as listed instead of
failing.

## RTL freeze

The RTL is frozen at commit 44b5c7d. From that commit on, a change to rtl/
needs a reason from a report, a review or a failing test, written in its
commit message. The last changes before the freeze were the pipelining of the
bank grants, the TX FIFO flush, the scheduler's NumP update and the ingress
ring lookup (for clk_core margin), `lnk_rx_ready` following the RX FIFO's free
entries (a bench test showed words lost), and a reset on `pk_out_tlast` (the
four-state reset simulation showed it unknown).

Changes after the freeze, each with its reason, are listed in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst): so far one, commit 7a9115b, which
loads `pk_out_tlast` only with a word because the four-state reset
simulation still found it unknown on the frozen RTL's netlist.

The die outline that the 56% starting utilization gives for this RTL is
218.86 x 146.61 um, with the core at 216.70 x 144.45 um; sign-off's
die_area_um2 is 32,087 (run route-screen, the first full `signoff run`).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of structure, floorplan and clocking, with the main sizes and margins
- [doc/interface.rst](doc/interface.rst): every port and register, the packet formats and the outcome where requests meet
- [doc/units.rst](doc/units.rst): the signals between the units
- [doc/timing.rst](doc/timing.rst): the constraints of each mode and the derivation of the port delays
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): what the chip must provide around the block
- [runs/](runs/): the table of runs and the record of each run that decided something
