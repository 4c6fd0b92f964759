# usb_ep_engine

`usb_ep_engine` is the USB 3.2 Gen 2x2 isochronous and interrupt endpoint
engine of a capture-and-audio bridge chip. It moves endpoint data between the
video and audio packer (AXI4-Stream, 64 bits each way) and the link layer (32
bits each way), with a deadline scheduler over 16 endpoint slots, 32
per-endpoint rings in sixteen 256x64 banks, header CRC-16 and payload CRC-32
on both sides, and ACK, NRDY, ERDY, PING and retry handling. It is a flat
ASAP7 block with 22 SRAM macros, to be signed off at 900 MHz on clk_core (SS,
0.63 V, 100 C) in the functional, scan shift and at-speed capture modes.

![Routed layout](runs/release_1_2_routed.png)

The picture is the routed layout of run release-1.2 (macros in two rows of
eight banks along the north and south edges, logic in the band between them;
M2 blue, M3 green and M4 orange wires, M5 to M7 pale, macros grey), drawn by
`flow/routed_image.py` in the final stage.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.2 | 375a0c0 | release-1.2 (runs/release_1_2.rst) | SIGNOFF PASS in func, shift and capture; the release bars passed. The base with 1,917 spare cells in 71 groups for metal-only fixes |
| 1.1 | 36c6f5b | closure-7 (runs/closure_7.rst) | SIGNOFF PASS in func, shift and capture; the release bars passed |
| 1.0 | 1bef2dd | release-1.0 (runs/release_1_0.rst) | not signed off: SIGNOFF FAIL, with routing (26 violations), LVS (4 shorts), slew (219 pins at SS) and hold (-6.0 ps at FF) open |

Release 1.2 is the signed-off build, and the hand-off. Main has moved on
since: it holds the RTL mends that follow release 1.2, which are not yet
signed off as a layout (see Status). It adds spare cells
to the base layers of release 1.1 so that a late fix can be made in metal
only (doc/plan.rst, section Spare cells; the list is the view
`usb_ep_engine_spare_cells.txt`). Run release-1.2 built commit 375a0c0 with
`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder, in 4 hours 39 minutes. Its final database is the ECO route's
result, which ended at 0 violations. The verdict was SIGNOFF PASS: 27 checks
passed, and lock, frozen, antenna, rebuilt, levels, faults and record were
not applicable. `signoff run --release` on the same build passed with 28
checks. Every one of the project's own checks passed, and each of them
rejected its bad inputs. Release 1.1 (commit 36c6f5b, run closure-7) was
signed off the same way without spares. Release 1.0 was cut before closure
and was never signed off.

Every figure in the table below is release 1.2's, from run release-1.2, and
runs/signoff.csv holds the figures that sign-off recorded in that run.
runs/release_1_2.rst sets them beside release 1.1's.

| target | required | measured | run |
|---|---|---|---|
| setup slack, SS, 5% OCV | met in every mode | +16.4 ps in func and capture, +124.2 ps in shift | release-1.2, signoff |
| hold, SS, TT and FF | met in every mode | +5.2 ps at FF in every mode; +14.5 ps at TT, +29.3 ps at SS | release-1.2, signoff |
| clk_core clock tree | 350 ps insertion, 80 ps skew behind the OCC's gate | 343.1 ps and 66.0 ps at SS (the OCC's own flops left out) | release-1.2, `make own-checks` |
| clk_link clock tree | 350 ps insertion, 80 ps skew | 225.3 ps and 44.3 ps at SS | release-1.2, `make own-checks` |
| clock slew | 60 ps | 47.6 ps at TT (passes) | release-1.2, signoff |
| signal slew | 320 ps | no pin over in any mode or corner; worst 303.2 ps at SS | release-1.2, signoff |
| cells | about 48,000 placed | 84,915 synthesized, 100,382 placed (sign-off's count), 1,917 of them spares | release-1.2 |
| die outline | at most 32,100 um2 | 218.86 x 146.61 um, 32,087 um2 (frozen); core 216.70 x 144.45 um | release-1.2, signoff goals |
| routing | no overflow, no violation | no global overflow; 0 violations after detailed routing (80 min) and after the ECO route (83 min) | release-1.2, signoff |
| DRC, LVS | kit deck clean, no short or open | no marker outside the stock block's classes; no short or open | release-1.2, signoff |
| static IR drop | 3% on each rail | 1.87% (VSS), 1.40% (VDD) | release-1.2, signoff |
| power at the workload | | 74.6 mW | release-1.2, signoff |
| link_tx, link_rx words a link cycle | at least 0.99 | 1.000, 0.996 | release-1.2, signoff bench |

## Status

Release 1.2 (commit 375a0c0, run release-1.2) is the last signed-off
layout, in func, shift and capture at SS, TT and FF, and its figures stand
for the design as handed off. To rebuild release 1.1, the base without
spares, check out commit 36c6f5b.

Release 1.2 holds the faults below, serious first. Main's RTL mends each of
them (commits 6188eae to 50b3a4b and 6842bf6, listed with their reasons in
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and each mend has its test in
the bench; no layout of those mends has been signed off yet.

- A write of EP_CFG_LO with enable 0 that meets a leaving packet leaves
  the ring's pointers at the old ring's offsets, so the next ring is written
  outside its bounds, into another endpoint's ring.
- A write of EP_CFG_LO with enable 0 does not reach every unit that holds
  the endpoint's ring: packets complete before the disable are sent after
  it, a corrupt OUT packet reaches the packer, the egress and the transmit
  side corrupt the ring's pointers, and pk_in stays blocked for every
  endpoint until rst_core_n.
- Enable 0 and then enable 1 at once: the packet that ends whole is read
  from the emptied ring after new packets have been written there.
- SLOT_CFG written 0 during the slot's burst gives the burst's credits to
  endpoint 0, and its own endpoint keeps packets reserved for ever.
- SLOT_STAT of a slot whose enable was just cleared shows no packets
  reserved while its burst is still served.
- The transmit engine holds up to five issued bursts, not one executing and
  one waiting.
- Interrupt IN: an ACK past a retry's rewind point is ignored, and the
  endpoint never sends again.
- A link reset alone starts bus interval 0, after an ITP and through the
  race of the two reset copies.
- Framing events carry the wrong endpoint, and one event stands for two
  framing errors.

On commit 812f077, with the last mend's test `clear_new_ring`, the bench
(18 of 18 items), coverage and mutant checks passed, the mutants with the
three survivors listed in `signoff/pending`. The test `nrdy_acknowledge`
checks that an interrupt IN ACK answered with NRDY still acknowledges the
packets before its Sequence Number (EV_IN_DONE, ring space released); on
commit d290a7a the bench (18 of 18 items), coverage (98.465% of lines,
97.882% of branches) and mutant checks (93.3% and 95%) passed (run
nrdy-bench, [runs/nrdy_bench.rst](runs/nrdy_bench.rst)).

The mends are laid out as a new layout run, not as an ECO on release 1.2's
database, so no ECO script or metal patch was written for them and the tree
holds none. Run rel-16 ([runs/rel_16.rst](runs/rel_16.rst)) lays out
commit f80e577, main's RTL with every mend, from an empty build. Its
global placement screens crowded bins in a second round: in run rel-15 the
one screen moved ring control's crowding into the mouth of the first north
bank channel, where that run's detailed route ended at 2 violations and its
ECO func stage stopped on a detoured net.
Detailed routing ended at 0 violations after pass 14 (151 minutes), and the
ECO func, shift and capture stages passed their own checks, with setup
+21.5 ps after the func repair in the flow's extraction. The ECO route, which routes the
whole block again from the guides, was stopped in its third pass (19,335
violations after the second, as in detailed routing), so the
threshold swap, the final stage, the views and sign-off did not run:
main's layout is not signed off, and the table above is release 1.2's.

What stays open or unchecked:

- The RTL mends after release 1.2 have no signed-off layout (above). From
  an empty build, run rel-16 took 4 hours 17 minutes from synthesis
  through the ECO capture stage. Its ECO route took its first two passes
  in 69 minutes, as long as detailed routing's, whose whole route took 151
  minutes; with the ECO route and sign-off, the whole run takes more than
  7 hours. In a build folder that holds a run's databases,
  `make signoff SIGNOFF_ARGS=--record` rebuilds only the stages whose
  inputs' content changed, so run rel-16 can be taken on from its ECO
  route.
- Run rel-13's 11 slew misses after the ECO route (3.2 to 19.7 ps over 320
  ps at SS, 9 in ring control and 2 on bank array nets) are not yet shown
  mended: the threshold swap's SLVT drivers for nets over 310 ps have not
  run on a routed database. The slew ECO stage (`SLEW_ECO=1`) is left out,
  as its route ran out of the machine's memory (run rel-14).
- The ECO route's retry after a stop at a pin without access point
  (`flow/eco_route.tcl`) reads the pin from the error that the command
  returns, which holds only the message's number (seen in run rel-14's
  slew ECO, whose own retry reads the router's output instead), so that
  retry cannot name a net; it stops the stage instead.
- The ECO func stage lists the changed nets that it guides more than 40 um
  beyond their pins, and stops only beyond 70 um; in run rel-16 one net,
  a slew repeater's in ring control, was guided 46.1 um beyond.
- The repairs at global routing do not repeat exactly from run to run, and
  the register port's south-west corner needs the flow's wider
  legalization window after each of them.
- No spare has been used yet. The rule for an ECO flop's clock, reset and
  chain link (doc/plan.rst, section Spare cells; design review row T3) is
  checked only when an ECO uses a spare flop.
- Decoupling capacitance is left out of the base. The kit's decap cells have
  a LEF view but no Liberty view, so neither their capacitance nor their
  leakage can be stated, and as CORE SPACER cells they would block the
  repairs after routing. The base keeps fillers only.
- The SRAM macros are abstract models with typical-only timing views, so
  the timing of paths that touch them, their power and the IR drop are
  estimates, as the sign-off report notes.
- The rows left in `signoff/pending` are the testbench's own weaknesses,
  outside the sign-off verdict: tests that accept more than one outcome or
  leave a case out, and the mutants that survive the bench, each with its
  reason.
- The design is about 1.8 times the estimate of 48,000 cells; doc/plan.rst
  gives the units over their first estimate and why.
- Release 1.2's setup margin at SS is 16.4 ps of the 1,111 ps period, its
  hold margin at FF 5.2 ps, and its clk_core insertion at SS 343.1 ps of
  350 ps.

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
| `make -C flow eco` | the ECO stages after detailed routing (slew and setup in func, hold in each mode, the ECO route, the slew ECO, and the threshold swap), whose result the final stage takes; the ECO route takes every signal wire off and routes the block again from the guides (about as long as detailed routing, about 33 GB, alone); `ECO_ROUTE=changed` routes only the changed nets beside the old wires, which did not converge (runs/closure_4.rst); the slew ECO, only with `SLEW_ECO=1`, mends the pins that the ECO route's wires leave over the slew target with SLVT drivers and spare buffers, and routes the nets that it changes beside the routed wires, whose guides it clears (doc/plan.rst, section Spare cells); its route has not finished on this machine (runs/rel_14.rst); the threshold swap moves the gates of paths within 15 ps of the setup limit, and the drivers of nets over 310 ps of slew at SS, to SLVT, which changes no wire. `FINAL_FROM=13_detail_route` leaves them out and gives the final stage the detailed route |
| `make views` | the hand-off views of the final database in `build/views`: GDS, both netlists, abstract LEF, Liberty and SPEF at SS, TT and FF, the SDC of each mode, the scan chain description and the spare cell list (doc/integration.rst) |
| `make area` | the final layout's standard cells by class (logic, flops, clock tree, hold, repair, ties, spares) and the utilization |
| `make own-checks` | scan shift, four-state reset, OCC, ITP latency, clock tree (at SS, TT and FF), SLVT share, the frozen outline and the views check on the final layout |
| `make own-tests` | each of those checks on its bad inputs, which it must reject, and the flow's spare count and the area report on theirs |
| `make signoff` | `make layout`, `make views`, the renewal of the scan chain ends in `signoff/crossings.toml`, the whole `signoff run`, then the own checks and their tests; it took 4 hours 25 to 39 minutes from an empty build with the ECO stages and route (runs closure-5 to closure-7 and release-1.2); run rel-16, on main's RTL, took 4 hours 17 minutes from synthesis through the ECO capture stage alone, and 2 hours 53 minutes without them (`FINAL_FROM=13_detail_route`, run closure-4). `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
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
reset at once, from route-screen's slack report), commit dffd17f (TPs
and ERDYs held until taken at `lnk_tx` and sent again after a TX FIFO flush,
from `test=flush_select`), and the mends after release 1.2 (commits 6188eae
to 50b3a4b, from the fault report against release 1.2, each with its bench
test).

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
