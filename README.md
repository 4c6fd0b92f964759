# usb_ep_engine

`usb_ep_engine` is the USB 3.2 Gen 2x2 isochronous and interrupt endpoint
engine of a capture-and-audio bridge chip. It moves endpoint data between the
video and audio packer (AXI4-Stream, 64 bits each way) and the link layer (32
bits each way), with a deadline scheduler over 16 endpoint slots, 32
per-endpoint rings in sixteen 256x64 banks, header CRC-16 and payload CRC-32
on both sides, and ACK, NRDY, ERDY, PING and retry handling. It is a flat
ASAP7 block with 22 SRAM macros, to be signed off at 900 MHz on clk_core (SS,
0.63 V, 100 C) in the functional, scan shift and at-speed capture modes.

![Routed layout](runs/release_1_0_routed.png)

The picture is the routed layout of run release-1.0 (macros in two rows of
eight banks along the north and south edges, logic in the band between them;
M2 blue, M3 green and M4 orange wires, M5 to M7 pale, macros grey), drawn by
`flow/routed_image.py` in the final stage.

## Targets and results

Release 1.0 is commit 1bef2dd. Its run, release-1.0 (runs/release_1_0.rst),
ran `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build, with `FINAL_FROM=13_detail_route`: the final database and the views
are the detailed route, since the ECO route did not fit in the run's time.
Its verdict was SIGNOFF FAIL, on stale pending rows (removed since), with
routing (26 violations), LVS (4 shorts), slew (219 pins at SS) and hold
(-6.0 ps at FF) open; setup is met (+17.6 ps), clocks, IR drop, crossings,
rtl, equiv, bench, coverage, mutants and gatesim pass, and runs/signoff.csv
holds its figures; the table below gives them.

| target | required | measured | run |
|---|---|---|---|
| setup slack, SS, 5% OCV | met in every mode | +17.6 ps in func and capture, +107.2 ps in shift | release-1.0, signoff |
| hold, SS, TT and FF | met in every mode | -6.0 ps at FF in each mode (2 to 4 endpoints, the event queue's write data into its macro); met at SS and TT | release-1.0, signoff |
| clk_core clock tree | 350 ps insertion, 80 ps skew behind the OCC's gate | 349.9 ps and 66.1 ps (the OCC's own flops left out) | release-1.0, `make own-checks` |
| clk_link clock tree | 350 ps insertion, 80 ps skew | 227.1 ps and 44.3 ps | release-1.0, `make own-checks` |
| clock slew | 60 ps | 46.8 ps at TT (passes) | release-1.0, signoff |
| signal slew | 320 ps | 219 pins over at SS (worst 404.5 ps), none at TT or FF | release-1.0, signoff |
| cells | about 48,000 placed | 84,915 synthesized, 96,566 after the trees, repairs and global routing, without taps and macros | release-1.0 |
| die outline | at most 32,100 um2 | 218.86 x 146.61 um, 32,087 um2 (frozen); core 216.70 x 144.45 um | release-1.0, signoff goals |
| routing | no overflow, no violation | no global overflow; 26 violations after the twelve detailed routing passes (141 min), 25 of them in ring control | release-1.0 |
| DRC, LVS | kit deck clean, no short or open | no marker outside the stock block's classes; 4 shorts at the routing violations | release-1.0, signoff |
| static IR drop | 3% on each rail | 1.62% | release-1.0, signoff |
| power at the workload | | 74.6 mW | release-1.0, signoff |
| link_tx, link_rx words a link cycle | at least 0.99 | 1.000, 0.996 | release-1.0, signoff bench |

## Status

The design is not signed off. Release 1.0 (commit 1bef2dd) is built from
a clean checkout, with every view built from its detailed route and the
views check passing (run release-1.0). What is left stands in
`signoff/pending` with its figure and cause:

- Routing: 26 violations after detailed routing, on ring control nets in
  the north-west of the band, with 4 LVS shorts among them. The ECO route,
  which routes every signal net again from the guides, left 0 on closure-3's
  detailed route, but no sign-off has read its result yet.
- Hold (-6.0 ps at FF) and slew (219 pins at SS) are repaired by the ECO
  stages on the extracted wires, which ran on release-1.0's detailed route,
  but their route was left out of that run for time.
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
| `make signoff` | `make layout`, `make views`, the renewal of the scan chain ends in `signoff/crossings.toml`, the whole `signoff run`, then the own checks and their tests; takes about four hours. `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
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
