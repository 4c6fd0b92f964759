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
80 ps of skew on clk_core and clk_link, and the project's clock tree check
holds both trees to it at SS, TT and FF.

The table gives the clock figures of release 1.2 for each corner, from run
release-1.2, its run of record. The shortest and longest insertion are the clock tree paths of the
Liberty views, from the port to the clock pins for a rising clock, which is
what your timing tools read. The shortest paths of clk_core and clk_link end
at the OCC's own flops ahead of the gate. The skew is the clock tree check's,
over every register and macro clock pin behind each OCC's gate, with the
late derate of the SDC. The mean register arrival is sign-off's, the figure
that the port budgets count from, from its clocks check on the same final
database. Every figure is for the functional mode except the shift figures
of clk_scan, which in shift clocks all 13,476 scan flops through the OCC
muxes.

.. list-table:: Clocks of release 1.2 (ps)
   :header-rows: 1

   * - clock
     - corner
     - shortest insertion
     - longest insertion
     - skew behind the OCC's gate
     - mean register arrival
   * - clk_core
     - SS
     - 14.8
     - 316.9
     - 66.0
     - 284.6
   * - clk_core
     - TT
     - 11.8
     - 257.3
     - 62.1
     - 225.6
   * - clk_core
     - FF
     - 10.2
     - 227.2
     - 62.1
     - 195.3
   * - clk_link
     - SS
     - 15.5
     - 204.2
     - 44.3
     - 178.7
   * - clk_link
     - TT
     - 12.5
     - 166.0
     - 45.4
     - 140.3
   * - clk_link
     - FF
     - 10.9
     - 146.8
     - 47.6
     - 120.9
   * - clk_cfg
     - SS
     - 63.2
     - 73.3
     - no OCC
     - 77.5
   * - clk_cfg
     - TT
     - 49.2
     - 56.7
     - no OCC
     - 58.6
   * - clk_cfg
     - FF
     - 41.9
     - 48.2
     - no OCC
     - 48.9
   * - clk_scan
     - SS
     - 119.8
     - 126.1
     - no OCC
     - 151.4 (shift 375.1)
   * - clk_scan
     - TT
     - 97.2
     - 102.7
     - no OCC
     - 117.0 (shift 297.0)
   * - clk_scan
     - FF
     - 85.3
     - 90.3
     - no OCC
     - 98.9 (shift 256.4)

clk_cfg and clk_scan have no OCC. clk_cfg's Liberty paths at SS lie between 63.2
and 73.3 ps. Release 1.1's figures (run rebuild-1.1) and the runs
before it are recorded in runs/clock_trees.rst.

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
block alone gave release 1.2 a worst drop of 1.87% of the supply (13.1 mV,
VSS) at 74.6 mW of workload power (run release-1.2). That is the block's own share.
The chip's drop from its supply to those bumps comes on top, and the chip's
budget must leave the block at least this share within the 3% limit of each
rail.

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
   * - ``usb_ep_engine_spare_cells.txt``
     - Every spare cell and tie from release 1.2 on: name, master,
       lower-left location in um, orientation, group and region (doc/plan.rst,
       section Spare cells). Release 1.2 lists 1,917 cells in 71 groups;
       release 1.1 has none, so its list holds only the header.

The SDCs are self-contained. A port delay counts from the clock arrival at a
named register's clock pin (``-reference_pin``), the register nearest the
mean arrival of its clock, so read the SDC with the block's netlist and
propagated clocks. Times are in ps and capacitance in fF.

The scan chain description is written by the flow when it stitches the
chains and completed at detailed placement with the spare flops
(``build/flow/scan_chains.txt``), then copied into the views. It gives, for
each of the 16 chains, its ports (``scan_in[n]`` to ``scan_out[n]``), clock
domain and length, then its flops in shift order, and then every flop left
off the chains with its reason, the spare flops among them. Every scan flop is an SDFH with only QN,
so each step inverts.

``scripts/check_views.tcl`` reads the views back in OpenROAD and holds them
to the netlist: the same ports and directions in the netlist and the LEF,
each LEF pin on its edge, the supplies on M9, the obstructions, each SDC read
on the netlist with nothing unmatched, the same timing arcs at SS, TT and FF,
the chain lengths of the description against those that the scan shift
simulation measures, and the spare cell list against the final database.
``make own-tests`` shows it rejecting a pin moved off its edge, a chain
described one flop short and a spare listed one site from its place.
