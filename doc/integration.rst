Integration notes
=================

This chapter lists what the chip must provide around ``usb_ep_engine`` and
what it receives with the block. Port timing is in the chapter Timing
constraints, and the ports themselves in Ports and registers.

Clocks and test
---------------

The chip balances its own clock trees to the block's published insertion
delay, because every port budget counts from the mean clock arrival at the
block's registers. The target is 350 ps from the port through the OCC and
80 ps of skew on clk_core and clk_link. The Liberty views of run release-1.0
give these clock tree paths, from the port to the clock pins, for a rising
clock. The shortest paths of clk_core and clk_link end at the OCC's own flops
ahead of its gate, and the longest at the registers behind it.

.. list-table:: Clock insertion, run release-1.0 (ps, shortest / longest)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core
     - 14.8 / 323.4
     - 11.9 / 261.0
     - 10.3 / 231.8
   * - clk_link
     - 15.0 / 205.6
     - 12.0 / 169.1
     - 10.4 / 150.6
   * - clk_cfg
     - 62.7 / 74.6
     - 48.6 / 58.0
     - 41.1 / 49.3
   * - clk_scan
     - 127.6 / 138.1
     - 105.2 / 114.4
     - 93.4 / 101.8

The project's clock tree check on the same final database, over every
register and macro clock pin behind each OCC's gate at SS with the flow's
extraction, measured clk_core at 349.9 ps of insertion (66.1 ps of skew) and
clk_link at 227.1 ps (44.3 ps). Sign-off gave the mean register arrival that
the port budgets count from as 290.3 ps (clk_core), 182.4 ps (clk_link) and
76.0 ps (clk_cfg) at SS, 231.5, 144.3 and 57.5 ps at TT, and 201.6, 125.2
and 47.9 ps at FF. Run release-1.0 is not signed off and its final database
is the detailed route (see the README), so these figures may still move.
The clock tree check measures at SS only; skew at TT and FF was not
measured, and the shortest paths above end at the OCC's own flops, so the
table does not give it.
Run closure-4, whose global routing added hold buffers at the macros'
inputs, measured clk_core at 351.8 ps of insertion and 65.4 ps of skew and
clk_link at 228.8 ps and 45.5 ps, with mean arrivals of 291.2, 183.1 and
77.0 ps at SS (clk_core, clk_link, clk_cfg). Run closure-5, whose final
database is the ECO route and whose tree stage takes a wire repair buffer
out of the retry queue's branch, measured clk_core at 354.8 ps of insertion
and 76.8 ps of skew and clk_link at 230.1 ps and 47.1 ps, with mean arrivals
of 293.6, 183.3 and 76.2 ps at SS, 234.6, 145.0 and 57.5 ps at TT, and
204.6, 125.9 and 47.9 ps at FF. Run closure-6, whose clock trees' trunk and
branch nets route on M6 and M7, measured clk_core at 337.9 ps of insertion
and 64.9 ps of skew and clk_link at 215.2 ps and 35.0 ps, with mean arrivals
of 280.3, 177.2 and 78.2 ps at SS, and 221.9 and 139.0 ps at TT and 192.0
and 119.8 ps at FF (clk_core, clk_link). Run closure-7, the run of record,
measured clk_core at 338.9 ps of insertion and 67.0 ps of skew and clk_link
at 215.3 ps and 35.0 ps, with mean arrivals of 280.5, 177.4 and 78.5 ps at
SS, and 222.0 and 139.2 ps at TT and 192.1 and 120.0 ps at FF (clk_core,
clk_link).

Each OCC stands within 10 um of its clock pin, on the west edge for clk_core
and the east edge for clk_link, so that its tree starts at the port.

Hold ``scan_in[15:0]`` low outside shift (in functional operation and in
capture). The chain inputs are held by case analysis in those modes, so a
toggling ``scan_in`` would reach the first flop of its chain untimed.
``scan_mode`` changes only while every domain is held in reset. In functional
operation the block needs no clk_scan edge.

The OCC is programmed through chain 0, as the section Test ports of Ports and
registers describes. Keep clk_core and clk_link running through shift: the
OCC's trigger synchronizer must see the trigger fall while ``scan_en`` is 1.
With a fast clock stopped during shift, a simulation of the OCC gave a pulse
of zero width and an extra pulse at the next capture. Change the OCC control
bits only while ``scan_en`` is 1, and read ``scan_out`` only while shifting,
since in capture the chain ends carry functional data.

The register port's crossing relies on clk_core running at least 3.5 times as
fast as clk_cfg: after a clk_cfg reset the held address and data stay valid
for one clk_cfg period, and clk_core takes them within about 4.5 ns.

Resets
------

Each reset pin (``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``) may be
asserted at any time and asynchronously, and each domain may be reset alone.
Its synchronizer and the two-flop reset copy in each unit release the domain
on the fourth edge of its clock after the pin rises, as the chapter Resets of
Ports and registers gives. The ports' ready and valid fall as soon as the pin
falls and rise no earlier than that fourth edge. In scan mode the pins pass
the synchronizers and the copies, so the tester drives every reset directly.
Hold the reset pins high while shifting.

OCC programming
---------------

Each OCC passes one or two pulses of its fast clock, as chain 0 programs it,
each time ``scan_en`` falls. Count the edges of clk_scan from the last shift
edge, the rising edge after which you drop ``scan_en``:

.. list-table::
   :header-rows: 1

   * - time from the last shift edge
     - event
   * - up to 4 ns
     - ``scan_en`` falls
   * - 5 ns (falling edge)
     - both OCC muxes leave clk_scan for their gated fast clock
   * - 10 ns (trigger edge)
     - both trigger flops rise; clk_cfg's registers capture on clk_scan
   * - 10 ns + 3 to 4 fast periods
     - the first pulse, once the synchronized trigger has opened the gate
   * - within 18.8 ns
     - the last programmed pulse of either clock has ended (20.4 ns if the
       clk_link synchronizer takes the trigger one edge late)
   * - 20 ns (second capture edge)
     - clk_cfg's registers capture again; after it, up to 24 ns, ``scan_en``
       rises
   * - 25 ns (falling edge)
     - both muxes return to clk_scan
   * - 30 ns
     - first valid shift edge

Keep to these rules for every capture:

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - shortest capture window
     - ``scan_en`` low over two rising edges of clk_scan, the trigger edge
       and the one after it (20 ns at the 10 ns clk_scan)
   * - first valid shift edge
     - the first rising edge of clk_scan after ``scan_en`` rises, the third
       after the one that it fell after
   * - settle time of ``scan_en`` before the trigger edge
     - 5 ns: low at the OCC select flops by the falling edge of clk_scan
       before the trigger edge, and high again by the falling edge before
       the first shift edge

Over a window of one rising edge, the muxes return at 15 ns, while the first
pulse comes between 13.3 and 14.4 ns on clk_core and between 14.8 and 16.4 ns
on clk_link: the second clk_core pulse and every clk_link pulse are cut below
half a period or lost, and a single clk_core pulse ends as late as the return
itself. The four-state OCC simulation (``scripts/occ_sim``) passes over two,
three and four rising edges and fails over one. A longer window passes the
same pulses, since the trigger starts the pulse counter once for each fall of
``scan_en``.

``scan_en`` must settle within 1 ns of the tester's latest move to meet the
falling edge. If it arrives late, the muxes stay on clk_scan over the trigger
edge, which then captures every domain at the clk_scan rate, and the pulses
start one clk_scan period late in a window one edge short. Late at the end of
the window, the muxes hold the closed gate over the first shift edge, and
every chain loses that shift. Shift mode times this path
(see the chapter Timing constraints).

Link layer
----------

The link layer must leave at least one idle link cycle after every data
packet that it sends to the block, and must honour ``lnk_rx_ready``, which
falls in reset, during a flush, and while the RX FIFO has fewer than eight
free entries. With these rules no word taken at ``lnk_rx`` is lost.

Power
-----

Power enters at bump pads on M9 on a 40 um pitch for each rail, with VSS
offset by 20 um from VDD, and each pad feeds the block's M8 and M9 mesh at
several points. The chip must place its bumps over the block on that pitch.
The drop analysis takes them at the points that ``scripts/power_sources.py``
writes into ``signoff/power_sources.toml``: VDD bumps at x = 16.08 + 40i um
and y = 13 + 40j um, VSS bumps at x = 6.08 + 40i um and y = 33 + 40j um,
each fed at three points 6 um apart on the M9 strap under it.

With the rails held ideal at those points, sign-off's static analysis of the
block alone gave a worst drop of 1.62% of the supply (11.4 mV) at 74.7 mW of
workload power in runs closure-4 and closure-5 (74.6 mW in runs closure-6
and closure-7),
and 1.62% in run
release-1.0. That is the
block's own share: the chip's drop from its supply to those bumps comes on
top, and the chip's budget must leave the block at least this share within
the 3% limit of each rail.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views``,
and ``make signoff`` runs it after the layout. Each view comes from a session
of its own, and no view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``usb_ep_engine.gds``
     - The block's layout. The macros are empty cells named as the kit's
       abstracts (``fakeram_256x64``, ``fakeregfile_128x64``,
       ``fakeregfile_32x46``, ``fakeregfile_64x64``), to be replaced by the
       memories' own layouts.
   * - ``usb_ep_engine.v``, ``usb_ep_engine_pg.v``
     - The routed netlist without and with supply pins. Taps and fillers are
       left out.
   * - ``usb_ep_engine.lef``
     - Abstract: the outline, every signal pin on the edge and layer that the
       floorplan gives, VDD and VSS as pins on the M9 straps, M1 to M7 and
       their vias blocked over the whole block (0.3 um short of the edges on
       the pin layers), and the M8 straps blocked as drawn. Route nothing over
       the block below M9.
   * - ``usb_ep_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of each corner from the routed database and its
       parasitics: setup and hold of every input against its clock, clock to
       output of every output, and each clock pin with its insertion delay.
       Each is written with one corner loaded and without the ports' driving
       cells. A pin whose timing passes a macro, which has a typical view
       only, carries an ``estimate`` comment.
   * - ``usb_ep_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics extracted with the kit's rules. The kit has one set of
       extraction rules, so the three files hold the same values.
   * - ``usb_ep_engine_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - The constraints of each mode as the block is signed off, in one file
       each: clocks, uncertainties, port delays as figures, case analysis and
       exceptions, each under the comment that gives its reason.
   * - ``usb_ep_engine_scan_chains.txt``
     - The scan chain description (see below).

The SDCs are self-contained. A port delay counts from the clock arrival at a
named register's clock pin (``-reference_pin``), the register nearest the
mean arrival of its clock, so read the SDC with the block's netlist and
propagated clocks. Times are in ps and capacitance in fF.

The scan chain description is written by the flow when it stitches the
chains (``build/flow/scan_chains.txt``) and copied into the views. It gives,
for each of the 16 chains, its ports (``scan_in[n]`` to ``scan_out[n]``),
clock domain and length, then its flops in shift order, and then every flop
left off the chains with its reason. Every scan flop is an SDFH with only QN,
so each step inverts.

``scripts/check_views.tcl`` reads the views back in OpenROAD and holds them
to the netlist: the same ports and directions in the netlist and the LEF,
each LEF pin on its edge, the supplies on M9, the obstructions, each SDC read
on the netlist with nothing unmatched, the same timing arcs at SS, TT and FF,
and the chain lengths of the description against those that the scan shift
simulation measures. ``make own-tests`` shows it rejecting a pin moved off its
edge and a chain described one flop short.
