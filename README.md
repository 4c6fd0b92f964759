# usb_ep_engine

`usb_ep_engine` is the USB 3.2 Gen 2x2 isochronous and interrupt endpoint
engine of a capture-and-audio bridge chip. It moves endpoint data between the
video and audio packer (AXI4-Stream, 64 bits each way) and the link layer (32
bits each way), with a deadline scheduler over 16 endpoint slots, 32
per-endpoint rings in sixteen 256x64 banks, header CRC-16 and payload CRC-32
on both sides, and ACK, NRDY, ERDY, PING and retry handling. It is a flat
ASAP7 block with 22 SRAM macros, to be signed off at 900 MHz on clk_core (SS,
0.63 V, 100 C) in the functional, scan shift and at-speed capture modes.

![Placed layout](runs/route_82k_placed.png)

The picture is the detailed placement of run route-82k (macros in two rows of
eight banks along the north and south edges, logic in the band between them;
green LVT, blue RVT and orange SLVT cells, grey macros, hatched boxes the soft
blockages over the channels).

## Targets and results

The RTL is frozen at the commit named in the section RTL freeze below. The
layout figures come from run route-82k, `make layout` on the RTL of commit
7a9115b (the frozen RTL and one change after the freeze), unless a row names
another run. Its detailed routing did not finish (it was stopped at 318
violations after 13 passes), so timing is at global routing with estimated
parasitics, and the project's layout checks ran on the global-route database
and its netlist. The bench, coverage and mutant figures are those of run
freeze-bench; on 7a9115b the bench passed again with the same throughput
figures, and coverage and mutants gave the same percentages. Every run is
recorded in runs/.

| target | required | measured | run |
|---|---|---|---|
| clk_core setup slack, SS, 5% OCV | met after routing | -0.7 ps (3 endpoints, TNS -1.2 ps) at global route | route-82k |
| clk_link setup slack | met after routing | +366.6 ps at global route | route-82k |
| hold, SS and FF | met after routing | -19.6 ps at FF at global route, on scan links; the ECO stages after detailed routing are to repair it, and have not yet run on a routed database | route-82k |
| clk_core clock tree | 350 ps insertion, 80 ps skew | 357.0 ps and 330.0 ps, placement estimates; the OCC's five own flops clock at 27 ps, all other pins from 288.6 ps (macros) | route-82k |
| clk_link clock tree | 350 ps insertion, 80 ps skew | 181.9 ps and 153.9 ps, the OCC's five flops at 28 ps | route-82k |
| cells | about 48,000 placed | 81,722 synthesized, 91,322 placed after the trees and repair, without taps and macros | route-82k |
| core outline | 1.5:1, 56% utilization | core 216.70 x 144.45 um at 56.0% of the area outside the macros; die 218.86 x 146.61 um (32,087 um2) | route-82k |
| SLVT share | at most 35% | 22.7% of standard cells | route-82k |
| routing | no overflow, no violation | no global overflow on M2 to M7; detailed routing stopped at 318 violations after 13 passes (2 h 52 min) | route-82k |
| link_tx, link_rx words a link cycle | at least 0.99 | 1.000, 0.996 | freeze-bench, test=workload |
| packer_in, packer_out words a core cycle | at least 0.99 | 1.000, 0.9915 | freeze-bench, test=workload |
| ITP latency | constant, at most 6 link cycles | 3 link cycles for each of 25 ITPs | `scripts/check_itp_latency.sh` on 7a9115b |
| bench | 12 runs at most, under 40 s | 12 runs pass, 27.3 s of simulation | freeze-bench |
| coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | freeze-bench, and `make coverage` on 7a9115b |
| mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | freeze-bench, and `make mutants` on 7a9115b |
| scan shift | every chain at its described length | 16 chains pass on the global-route netlist | route-82k |
| OCC simulation | programmed pulses, no short pulse, clean return | 384 runs pass | `scripts/occ_sim/occ_sim.sh` on 7a9115b |
| four-state reset | no control output unknown after reset | passes on the global-route netlist (all ten control outputs known) | route-82k |
| gate-level bench | every run on both netlists, from random and all-ones starts | 24 of 24 items pass on the synthesized and the global-route netlist (`signoff run --only gatesim`) | route-82k |
| logic checks | size, structure, crossings, equiv, rtl | size and equiv pass on the global-route database; structure and crossings pass after the fixes of commit 76fccf5; rtl fails (listed in `signoff/pending`) | route-82k |
| protocol models | complete within 5 minutes, no error | messages in 246 s, pipeline in 160 s, no error | make model on the frozen RTL |
| static IR drop, power, DRC, LVS, timing at every corner and mode | `signoff run` | not run: they need the routed database | |

## Status

The design is not signed off. Run route-82k has built the frozen RTL to
global routing with no overflow and clk_core within 1 ps. Its detailed
routing converged too slowly to finish and was stopped at 318 violations
after 13 passes, most of them in ring control's cells in the west of the
band. No GDS and no full `signoff run` exist yet.

Closed: the specification (doc/), the protocol models, the bench with 99%
line coverage, the whole RTL at full size with all 22 macros behind their
wrappers, the SDC of each mode, the flow from synthesis to GDS
(`make layout`) with ECO stages for hold after detailed routing, the
project's own checks with their bad inputs (`make own-checks`,
`make own-tests`), and `make signoff`, which builds everything from a clean
checkout and runs the whole sign-off and those checks.

Open:

- Detailed routing of route-82k, the ECO stages and the final stage, then
  the whole `signoff run` in all three modes at every corner with the bump
  feed points, and the project's checks on the final netlist. Every miss then
  goes into `signoff/pending`.
- Detailed routing converges slowly in one region: ring control's cells at x
  20 to 60 um, y 60 to 100 um held 1,600 of the 1,852 violations after the
  fifth pass, and the later passes there ran on about one thread, 9 to 18
  minutes each. Pin density there is like the rest of the band (about 2,000
  to 2,400 pins per 100 um2); it lies just west of the two register files that reach
  down into the band at x 63 to 75 um, so wiring demand around them is the
  likely cause; not yet traced. Routability-driven global placement did not
  help: its estimate does not single out the region, it inflated 0.02% of
  the cell area, and the first routing pass had as many violations (run
  trial-routability).
- The signoff rtl check pairs registers by name, and synthesis names the bits
  of unpacked arrays of vectors in the other order (see `signoff/pending`).
- The clk_core tree misses both targets: the latest pins arrive at 357 ps,
  and each OCC's five own flops (trigger synchronizer, pulse counter and gate
  enable) clock at 27 ps, ahead of the gate.
- The design is about 1.7 times the estimate of 48,000 cells, and 91,300
  after the trees and repair (4,451 hold buffers in functional mode, 2,091 in
  shift). Going further needs a change of architecture, for example ring
  state in a register-file macro, and that change needs a review.
- The bench's known weaknesses and the surviving mutants, with their
  reasons, and the project's checks that fail are listed in
  `signoff/pending`.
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
| `make layout` | every stage from synthesis through detailed routing and the ECO stages for hold to the final database, netlist and GDS in `build/final` |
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
218.86 x 146.61 um, 32,087 um2, with the core at 216.70 x 144.45 um (run
route-82k, read from its global-route database). The sign-off figure
die_area_um2 comes with the first full `signoff run`, which has not run yet.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of structure, floorplan and clocking, with the main sizes and margins
- [doc/interface.rst](doc/interface.rst): every port and register, the packet formats and the outcome where requests meet
- [doc/units.rst](doc/units.rst): the signals between the units
- [doc/timing.rst](doc/timing.rst): the constraints of each mode and the derivation of the port delays
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): what the chip must provide around the block
- [runs/](runs/): the table of runs and the record of each run that decided something
