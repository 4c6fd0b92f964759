# usb_ep_engine

`usb_ep_engine` is the USB 3.2 Gen 2x2 isochronous and interrupt endpoint
engine of a capture-and-audio bridge chip. It moves endpoint data between the
video and audio packer (AXI4-Stream, 64 bits each way) and the link layer (32
bits each way), with a deadline scheduler over 16 endpoint slots, 32
per-endpoint rings in sixteen 256x64 banks, header CRC-16 and payload CRC-32
on both sides, and ACK, NRDY, ERDY, PING and retry handling. It is a flat
ASAP7 block with 22 SRAM macros, to be signed off at 900 MHz on clk_core (SS,
0.63 V, 100 C) in the functional, scan shift and at-speed capture modes.

![Routed layout](runs/closure_6_routed.png)

The picture is the routed layout of run closure-6 (macros in two rows of
eight banks along the north and south edges, logic in the band between them;
M2 blue, M3 green and M4 orange wires, M5 to M7 pale, macros grey), drawn by
`flow/routed_image.py` in the final stage.

## Targets and results

Release 1.0 is commit 1bef2dd, built and signed off in run release-1.0
(runs/release_1_0.rst): SIGNOFF FAIL, with routing (26 violations), LVS (4
shorts), slew (219 pins at SS) and hold (-6.0 ps at FF) open.

The latest run of the whole flow is closure-6 (runs/closure_6.rst): `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit aaf3c04 with
an empty build, in 4 hours 28 minutes. Its final database is the ECO
route's result, which ended at 0 violations. Its verdict was SIGNOFF FAIL:
26 checks passed, and electrical failed on one pin over the slew limit at
SS (320.9 ps), whose pending row had been taken out before the run and is
back. Every one of the project's own checks passed, the clock tree check
among them. The table and runs/signoff.csv give its figures.

| target | required | measured | run |
|---|---|---|---|
| setup slack, SS, 5% OCV | met in every mode | +17.1 ps in func and capture, +134.0 ps in shift | closure-6, signoff |
| hold, SS, TT and FF | met in every mode | +6.9 ps at FF in every mode; +15.6 ps at TT, +21.9 ps at SS | closure-6, signoff |
| clk_core clock tree | 350 ps insertion, 80 ps skew behind the OCC's gate | 337.9 ps and 64.9 ps (the OCC's own flops left out) | closure-6, `make own-checks` |
| clk_link clock tree | 350 ps insertion, 80 ps skew | 215.2 ps and 35.0 ps | closure-6, `make own-checks` |
| clock slew | 60 ps | 46.9 ps at TT (passes) | closure-6, signoff |
| signal slew | 320 ps | 1 pin over at SS (320.9 ps), none at TT or FF | closure-6, signoff |
| cells | about 48,000 placed | 84,915 synthesized, 98,147 placed without taps and macros | closure-6 |
| die outline | at most 32,100 um2 | 218.86 x 146.61 um, 32,087 um2 (frozen); core 216.70 x 144.45 um | closure-6, signoff goals |
| routing | no overflow, no violation | no global overflow; 0 violations after detailed routing (78 min) and after the ECO route (79 min) | closure-6, signoff |
| DRC, LVS | kit deck clean, no short or open | no marker outside the stock block's classes; no short or open | closure-6, signoff |
| static IR drop | 3% on each rail | 1.62% | closure-6, signoff |
| power at the workload | | 74.6 mW | closure-6, signoff |
| link_tx, link_rx words a link cycle | at least 0.99 | 1.000, 0.996 | closure-6, signoff bench |

## Status

The design is not signed off. Release 1.0 (commit 1bef2dd) is built from a
clean checkout, with every view built from its detailed route and the views
check passing (run release-1.0). Run closure-6 routed the block clean twice
(detailed route and ECO route), passed LVS, met setup and hold in every
mode and corner, and passed every own check, clk_core's clock tree
included (337.9 ps against 350 ps); what is left stands in
`signoff/pending` with its figure and cause:

- Slew: 1 pin at SS over the 320 ps limit, 320.9 ps at the scan input of
  chain 11's first flop, driven by the chain input buffer beside its pin 127
  um away. func holds the chain inputs by case analysis and the repair
  skipped the constant net. Commit d23c187 frees the test pins for the func
  ECO stage's slew repair, which then buffered this net on closure-6's
  detailed route; that ECO route ended at 0 violations, and a whole
  sign-off run of its result in a scratch copy of closure-6's build folder
  (run eco-chain-6, not a run of record) gave SIGNOFF PASS with no pin over
  the slew limit. The run of record of that commit from an empty build
  has not ended yet.
- The design is about 1.8 times the estimate of 48,000 cells; doc/plan.rst
  gives the units over their first estimate and why.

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
| `make -C flow eco` | the ECO stages after detailed routing (slew and setup in func, hold in each mode, and the ECO route), whose result the final stage takes; the ECO route takes every signal wire off and routes the block again from the guides (about as long as detailed routing, about 33 GB, alone); `ECO_ROUTE=changed` routes only the changed nets beside the old wires, which did not converge (runs/closure_4.rst). `FINAL_FROM=13_detail_route` leaves them out and gives the final stage the detailed route |
| `make views` | the hand-off views of the final database in `build/views`: GDS, both netlists, abstract LEF, Liberty and SPEF at SS, TT and FF, the SDC of each mode and the scan chain description (doc/integration.rst) |
| `make own-checks` | scan shift, four-state reset, OCC, ITP latency, clock tree, SLVT share, the frozen outline and the views check on the final layout |
| `make own-tests` | each of those checks on its bad inputs, which it must reject |
| `make signoff` | `make layout`, `make views`, the renewal of the scan chain ends in `signoff/crossings.toml`, the whole `signoff run`, then the own checks and their tests; it took 4 hours 28 minutes from an empty build with the ECO stages and route (runs closure-5 and closure-6), and 2 hours 53 minutes without them (`FINAL_FROM=13_detail_route`, run closure-4). `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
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
[runs/rtl_freeze.rst](runs/rtl_freeze.rst): commit 7a9115b (`pk_out_tlast`
loaded only with a word, from the four-state reset simulation), commit
5856713 (the reset copies in every unit, the ports and FIFOs acting on a
reset at once, from route-screen's slack report), and commit dffd17f (TPs
and ERDYs held until taken at `lnk_tx` and sent again after a TX FIFO flush,
from `test=flush_select`).

The outline is frozen at the figures that the 56% starting utilization gave
at the freeze: core 216.70 x 144.45 um, die 218.86 x 146.61 um, 32,087 um2
against the limit of 32,100 um2. The flow sets them as figures, and the
floorplan check holds the core to them.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of structure, floorplan and clocking, with the main sizes and margins
- [doc/interface.rst](doc/interface.rst): every port and register, the packet formats and the outcome where requests meet
- [doc/units.rst](doc/units.rst): the signals between the units
- [doc/timing.rst](doc/timing.rst): the constraints of each mode and the derivation of the port delays
- [doc/models.rst](doc/models.rst): the protocol models
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): what the chip must provide around the block
- [runs/](runs/): the table of runs and the record of each run that decided something
