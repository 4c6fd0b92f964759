USB endpoint engine
===================

``usb_ep_engine`` moves isochronous and interrupt endpoint data between the
video and audio packer of the capture-and-audio bridge and its USB 3.2 Gen 2x2
link layer. Capture data (IN endpoints) enters from the packer, waits in a
per-endpoint ring, and leaves on the link when the deadline scheduler issues a
burst for a host request. Playback data (OUT endpoints) arrives from the link,
is checked, and is handed to the packer in bursts. The block is one flat level
in ASAP7, signed off at 900 MHz on clk_core at SS (0.63 V, 100 C) in the
functional, scan shift and at-speed capture modes, with about 48,000 placed
cells and 22 SRAM macros.

This chapter is the specification of the block's structure, floorplan and
clocking, with the main sizes and margins derived. What you see at the ports
and registers is in the chapter Ports and registers, the signals between units
in Unit interfaces, the timing constraints in Timing constraints, and the
protocol models in Protocol models.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - edge
     - period
     - clocks
   * - clk_core
     - SoC clock generator
     - west
     - 1.111 ns
     - packer ports, rings and banks, scheduler, engines, queues, registers,
       TX FIFO write side, RX FIFO read side
   * - clk_link
     - PHY through the link layer
     - east
     - 1.600 ns
     - link ports, ITP receiver, link side of both two-clock FIFOs
   * - clk_cfg
     - register bus
     - south
     - 10 ns
     - register port handshake
   * - clk_scan
     - test controller
     - south
     - 10 ns
     - shift clock, OCC slow clock, OCC control registers

The four clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, which scan mode bypasses so that the tester drives the reset. Every
other flop takes a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset.

The synchronizer does not drive these resets itself. It feeds a reset copy
(``rst_pipe``) in each unit or region of a unit, two plain flops in series,
and the flops of that region take their reset from the copy's second flop.
Every flop thus sees the same depth, two stages after the synchronizer, and a
domain leaves reset on the fourth edge of its clock after its pin rises. In
run route-screen a single synchronizer flop drove the whole core domain
through five BUFx16f and three levels of BUFx2, clocked 44 ps after the
registers that it reset, and 542 of the 583 func setup endpoints that failed
(worst -99.7 ps) were on that net. A copy sits among the few hundred flops
that it resets, so the long wire from the synchronizer ends at a single flop
with a whole cycle to spare. No copy drives more than 420 flops, counted
through the logic that the synthesized netlist puts between the copy and each
flop's D pin.

.. list-table:: Reset copies
   :header-rows: 1

   * - domain
     - copies
   * - clk_core
     - 42: one each in cfg_regs, event_queue, pk_ingress, pk_egress and
       bank_array (whose banks share it), two in rx_engine, three each in
       retry_queue and tx_engine, four in sched, five in ring_ctrl (one for
       the unit and one for each eight rings), one in each of the 16
       scheduler slots, and one on the core side of cfg_port, itp_rx and
       each two-clock FIFO
   * - clk_link
     - 5: one each in link_tx, link_rx and itp_rx, and one on the link side
       of each two-clock FIFO
   * - clk_cfg
     - 1, in cfg_port

The copies are on the scan chains like any other flop and need no timing
exception. Their flops carry a keep attribute, because synthesis merges
equal registers and would otherwise collapse the copies of a domain into one.
In scan mode each copy passes the synchronizer's output, as the synchronizer
passes the pin, so the tester still drives every reset directly.

A copy asserts two edges after the pin falls, and the logic behind it runs on
until then. Nothing that it does in those edges may be seen outside its
domain. The link layer, for example, offers again after a reset a word that
it saw refused, and a word taken inside the engine in those edges would be
kept twice. So the following assert with the synchronizer's output, like the
pins, and are released with the copy:

* the gating of each port's ready and valid,
* the loads of the port registers, which take a word only on the handshake
  seen at the port,
* the write and read enables of both two-clock FIFOs,
* each reset handshake, and so each FIFO's flush request,
* the registers that launch a level into another domain, which are the
  register port's request, release, taken and done levels and interrupt
  level, and the ITP receiver's interval registers and toggle.

The cfg side of the register port is small and has a 10 ns cycle, so all of
it follows this rule.

In the functional mode ``scan_mode`` is 0. In shift, ``scan_mode`` and
``scan_en`` are 1 and every scanned flop is clocked by clk_scan, through the
OCC of clk_core or clk_link, or through the test clock mux of clk_cfg. In
capture, ``scan_mode`` is 1 and ``scan_en`` 0, and each OCC passes one or two
pulses of its fast clock after a trigger from the shift domain.

Each OCC is a clock gate and a glitch-free mux at the root of its tree, next
to its clock port. A flop on clk_scan, held clear while ``scan_en`` is 1 and
kept off the chains, rises when ``scan_en`` falls. A synchronizer on the fast
clock then starts the pulse counter, and the gate opens for the programmed one
or two pulses. The gate's enable comes from its own flop on the fast clock and
never from a constant, because the timer passes no edge through a clock gate
whose enable is held at 1. The mux switches only while both of its inputs are
low. The pulse count and enable are held in clk_scan registers that form scan
chain 0 with the other OCC's registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``sched``
     - core
     - deadline scheduler of ``SLOTS`` slots with service-interval, burst and
       Mult counters and issue reservations
   * - ``bank_array``
     - core
     - 16 bank wrappers, per-bank arbitration of five requesters, two
       distributed 16-way read selects
   * - ``ring_ctrl``
     - core
     - write, read and release pointers and packet counts of 32 rings
   * - ``tx_engine``
     - core
     - data packet headers with CRC-16, payload CRC-32, transaction packets,
       TX FIFO writes, sent-header records
   * - ``rx_engine``
     - core
     - CRC checks, ACK, NRDY, ERDY, PING and retry handling, OUT payload into
       rings, protocol state
   * - ``retry_queue``, ``event_queue``
     - core
     - sent-header records and completion events
   * - ``pk_ingress``, ``pk_egress``
     - core
     - AXI4-Stream ports with registered ready, skid buffer, descriptor
       holding register and egress landing FIFO
   * - ``cfg_regs``, ``cfg_port``
     - core, cfg
     - register map, static contexts, four-phase handshake into clk_core
   * - ``link_tx``, ``link_rx``
     - link
     - link ports, two-clock FIFOs with Gray pointers and reset handshake
   * - ``itp_rx``
     - link
     - ITP detection, CRC-16 check, bus interval counter, interval length
   * - ``occ`` (two), ``clock_mux``, ``rst_sync`` (three)
     - all
     - clocking and test

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_*``,
``clock_gate``, ``sync_bits``). The cell count of each unit at the first
synthesis, and the choice of ``SLOTS`` that brings the placed count nearest
48,000, are recorded in the record of the first synthesis in runs/.
``SLOTS`` is 16.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - clocks
   * - endpoint rings
     - 16
     - fakeram_256x64
     - 16.72 x 42.00
     - clk_core, gated by the access
   * - sent-header records
     - 1
     - fakeregfile_128x64
     - 8.36 x 33.60
     - clk_core on both ports
   * - completion events
     - 1
     - fakeregfile_128x64
     - 8.36 x 33.60
     - clk_core on both ports
   * - static contexts, protocol state
     - 2
     - fakeregfile_32x46
     - 6.08 x 16.80
     - clk_core on both ports
   * - TX and RX FIFOs
     - 2
     - fakeregfile_64x64
     - 8.36 x 28.00
     - clk_core and clk_link

The 4,096 ring words are spread over the 16 banks by word address bits [3:0],
so a stream through one ring visits every bank in turn. Every macro clock pin
passes through a clock gate in its wrapper, enabled by the access, because each
macro's Liberty charges 1.345 pJ on every clock edge and sign-off adds the
stated macro power on top. The macros have only a typical timing view, so
their delays are derated by 10%: the 218 ps access becomes 240 ps at SS, and
their inputs need 50 ps of setup and of hold at every corner. All pins are on
the macro's west edge on M4. The macros' area is 12,470 um2.

Data flow
---------

IN
   ``pk_ingress`` takes one 64-bit beat a core cycle. Each packet is preceded
   in its ring by a descriptor word, written after the last payload word
   through a second bank request with a one-entry holding register, so that a
   packet is visible only when complete and a descriptor never costs a payload
   cycle. When the scheduler issues a burst, ``tx_engine`` reads descriptors
   and payload, builds each data packet header with its CRC-16, and streams the
   payload with its CRC-32 into the TX FIFO, one link word a core cycle at
   most. Isochronous packets release their ring space once their last word is
   in the FIFO. Interrupt packets keep a record in the sent-header queue until
   an ACK covers them, and a retry resends from the oldest unacknowledged one.

OUT
   ``link_rx`` registers every word at the port and writes it to the RX FIFO.
   ``rx_engine`` reads one entry a core cycle, which keeps up with one word a
   link cycle with 44% to spare, checks both CRCs, writes good payload into
   the endpoint's ring and answers as the endpoint type requires. An OUT slot
   of the scheduler issues a burst to ``pk_egress``, which then gives one beat
   a core cycle through its landing FIFO.

ITP
   ``itp_rx`` watches the registered receive stream. A good ITP updates the
   bus interval counter three link cycles after its last word is at the port
   (port register, CRC-16 check, update), within the six that the
   requirements allow. The new interval number crosses to clk_core as a held
   value qualified by a synchronized toggle.

Register port
   ``cfg_port`` registers a request on clk_cfg, crosses it to clk_core by a
   four-phase handshake whose address and data are held, and returns
   ``cfg_ack`` with read data on clk_cfg.

Bank reads
   The transmit engine and the egress each have their own 16-way read select,
   so two reads of different banks complete every cycle. A bank that several
   requesters want serves the egress first, then the ingress payload, the
   transmit engine, the receive payload and the ingress descriptor. The
   packer streams come first because each moves one word every cycle and
   cannot make up a lost one, while the transmit engine reads ahead into the
   TX FIFO at about a third of a word a core cycle, so a refused read costs it
   nothing at the link. A read takes five edges from request
   to destination: the bank's interface flops, the macro, the first 4:1 select
   register at the channel mouth, the final 4:1 select register at the centre
   of the band, and the destination. Each reader issues reads only against
   free space at its destination, the TX FIFO for ``tx_engine`` and a landing
   FIFO of at least eight entries in ``pk_egress``.

Bank writes
   The ingress payload (``inb_data``), the receive payload (``rxb_data``) and
   the descriptor (``dsb_data``) each reach the write data select of all 16
   bank wrappers, so every bit is one net from the band into the channels of
   both rows. Placement repair buffers each bit along the band: an INVx4
   beside the bus's driver, two levels of BUFx16f with up to six loads, then
   the AO222 select in each wrapper. In run slew-trial (detailed placement,
   ideal clocks, SS) the worst descriptor bit reaches the farthest bank 708 ps
   after the edge, 243 ps of it in the tree, and leaves 345 ps. The ingress
   payload leaves 600 ps and the receive payload 244 ps, and hold at FF has
   at least 78 ps on all three. No bus needs a register stage or a copy for
   each row, which would add a core cycle to every bank write and delay the
   grant and row with it.

   A descriptor word holds only the packet length and the truncated flag,
   bits 11:0, and the other 52 bits are zero. Synthesis keeps each bank
   wrapper as a module of its own, so in run route-screen the zeros reached
   every wrapper as 52 nets, each from one inverter in ``bank_array``, and one
   INVx1 drove 100 fF across both rows with 1.74 ns of slew at SS. Repair
   skips constant nets, so detailed placement moves their loads onto tie
   cells, one beside each load.

Scheduler loop
   A pick takes three cycles. Cycle 1 reduces the registered eligible mask and
   deadlines from ``SLOTS`` slots to one candidate in each group of four,
   whose six pairwise comparisons run in parallel. Cycle 2 reduces the
   candidates to one and registers the winner. Cycle 3 updates the winner's
   counters and reservations and registers the next eligible mask. No cycle
   holds more than two comparator delays in series. Reservations for issued
   packets and records are set in cycle 3 and credited back by
   ``ring_ctrl`` and ``retry_queue``, which see the burst many cycles later,
   in the same cycle that the ring's counts fall.

Floorplan
---------

The core is a rectangle of 1.5:1, long east-west. Its outline was fixed at RTL
freeze from the synthesized cell area of run route-screen, so that standard
cells fill 56% of the core area outside the macros. The flow sets it as
figures (4,013 sites by 535 rows), so a later change of the netlist moves
neither the outline nor the grid and the bank rows inside it.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - from the planned cell area
     - frozen at RTL freeze (route-screen)
   * - macro area
     - 12,470 um2
     - 12,470 um2
   * - standard cell area
     - 7,800 um2
     - 10,540 um2
   * - area outside the macros at 56%
     - 13,930 um2
     - 18,821 um2
   * - core area
     - 26,400 um2
     - 31,291 um2
   * - core, 1.5:1
     - 199.0 x 132.7 um
     - 216.70 x 144.45 um
   * - die, 1.08 um margin
     - 201.2 x 134.9 um
     - 218.86 x 146.61 um (32,087 um2)

The height is sqrt(31,291 / 1.5) = 144.43 um, rounded to 535 rows of
0.270 um (144.45 um), and the width 1.5 x 144.45 um, rounded to 4,013 sites of
0.054 um (216.70 um). The die stays within the limit of 32,100 um2.

The design is larger than planned. Run route-screen synthesized 81,722 cells
and placed 82,846 after detailed placement and 91,454 after the clock trees
and the timing and hold repairs, at ``SLOTS`` = 16, against the plan's
estimate of about 48,000 placed cells. Nothing was added or cut to reach a
size. Run closure-2, with the reset copies and the transmit engine's flush
fix, synthesized 84,915 cells and placed 88,213 after detailed placement and
96,448 after the clock trees and repairs (5,352 hold buffers at the tree
stage), which fill the frozen rows to 75.6% before the trees. Run
release-1.0 (release 1.0, commit 1bef2dd) synthesized the same 84,915 cells,
had 96,566 after the trees, the hold repairs and global routing (5,462 hold
buffers at the tree stage), and ended with 102,179 cells with the taps, at
82.4% utilization. Run closure-4 (commit 130014b), whose global routing
repairs slew with a margin and hold at the macros' inputs with more margin,
had 97,865 cells after routing without taps and macros, at 82.8%
utilization, run closure-5 (commit 559b150), whose ECO stages added 310
buffers after routing, 97,856 at 82.8%, and run closure-6 (commit aaf3c04),
whose ECO stage repairs slew at a 20% margin (500 buffers after routing),
98,147 at 82.9%, and run closure-7 (commit 36c6f5b), whose ECO stage also
repairs the test pins' nets, 98,156 at 82.9%. The units that exceed their first
estimate are these.

.. list-table:: Synthesized cells per unit, route-screen
   :header-rows: 1
   :widths: 18 12 12 58

   * - unit
     - first estimate
     - synthesized
     - cause
   * - ``ring_ctrl``
     - 4,000
     - 18,914
     - The pointers and packet count of all 32 rings are held in 3,085
       flops and looked up for four requesters and the register port through
       32-way selects.
   * - ``sched``
     - 14,000
     - 17,345
     - The three-cycle pick compares every slot, and the scheduler grows by
       about 830 cells a slot (record of the first synthesis). The slots'
       own state takes 464 flops, the request pipeline and pick 1,029.
   * - ``tx_engine``
     - 5,000
     - 8,409
     - 1,254 flops for the header records, the transaction packet queue and
       the 64-bit stream stages.
   * - ``pk_ingress``, ``pk_egress``
     - 3,000
     - 11,646
     - Each port holds several 64-bit stages (registered ready, skid buffer,
       descriptor holding register, landing FIFO), 2,141 flops in all.
   * - ``retry_queue``, ``event_queue``
     - 1,500
     - 7,527
     - Beside their register files the two queues hold 1,068 flops of
       pointers, guards and staging registers.

The bank rows keep their width of 173.8 um, which leaves strips of about 24 um
in the west and 18 um in the east.

::

   north +---------------------------------------------------------------+
         |  B B ch B B | B B ch B B | B B ch B B | B B ch B B   (row N)   |
   west  |---------------------------------------------------------------| east
   clk_core, OCC, pk_in, pk_out, sched, contexts | ring_ctrl, selects |  tx rx
         |                             engines, records | FIFOs, link, itp  clk_link
         |---------------------------------------------------------------|
         |  B B ch B B | B B ch B B | B B ch B B | B B ch B B   (row S)   |
   south +--cfg, events (west)------------------------scan (east)---------+

Banks stand in two rows of eight along the north and south edges. Bank ``b``
is in column ``b[3:2]`` (0 westmost), in the north row when ``b[1]`` is 0, and
is the west or east macro of its pair by ``b[0]``. The two macros of a pair face
each other across a pin channel of about 10 um, the west one mirrored about
its y axis so that its pins face east, and the backs of neighbouring pairs
abut. A row is 8 x 16.72 + 4 x 10 = 173.8 um, which leaves about 25 um of the
core's width for the west and east strips. Each row is 42 um tall, so the band
between the rows is about 49 um tall.

Each channel holds its two banks' interface flops (64 write data, 8 row, write
and enable bits each), and its mouth holds the first 4:1 select register of
both readers for the column's four banks (2 x 64 flops). A soft
blockage 2 um wide runs down the middle of each channel, from behind the
mouth's select registers to the outer end, so that other logic keeps out of
the channel's centre while the interface flops stand in front of their pins. A 10 um channel has about 200 tracks on each of M5 and M7 and about 270
on M3, against about 280 macro pins that enter it on M4.

The band carries the data flow from west to east: the packer ports, the
scheduler and the context macros in the west, ring control and the final read
selects at the centre, the engines and the sent-header queue in the east. The
two-clock FIFOs stand at the east end of the band, at the boundary of the link
region in the east strip next to the link ports. The register port pins and
the event queue are at the west end of the south edge, and the scan pins at
the end of the south edge nearest their chain's domain. Pins are placed on
their edges in data-flow order on M4 to M7.

Timing budgets at SS
--------------------

The core period of 1,111 ps leaves 1,077 ps after the 34 ps setup
uncertainty, and about 1,025 ps of cell and wire delay after the 5% late
derate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - bank read, first stage
     - 240 ps access, about 20 um to the channel mouth, a 4:1 select and
       setup: about 380 ps of 1,025
   * - bank read, final stage
     - clock to output, up to 90 um to the band's centre, a 4:1 select and
       setup: about 380 ps
   * - scheduler
     - two 15-bit comparator delays of about 315 ps each with a select level:
       about 850 ps
   * - packer inputs
     - valid 500 ps after the edge, so one gate and the wire from the west
       edge have about 520 ps
   * - packer outputs
     - due 500 ps before the edge: a flop and its reset gate have about 540 ps
   * - link inputs and outputs
     - 800 ps in and 720 ps out of 1,600 ps, registered both ways, with
       ``lnk_tx_ready`` on one hold mux
   * - register and scan ports
     - 4 ns each way against 10 ns clocks
   * - crossings
     - Gray pointers, handshakes, the interval toggle and the OCC trigger are
       bounded by 1,111 ps with no hold check
   * - clock trees
     - 350 ps insertion from the port through the OCC, 80 ps skew over every
       register and macro clock pin of clk_core and of clk_link behind the
       OCC's gate

The insertion and skew targets cover the tree behind each OCC's gate: every
register and macro clock pin that clk_core or clk_link reaches through its
OCC's clock gate and mux, counted from the clock port at SS. The OCC's own
flops (the trigger synchronizer, the pulse counter and the gate enable flop)
run on the free clock ahead of the gate beside the port buffer, about 27 ps
from the port. They are listed beside the figures with their arrivals and
left out of them. They exchange data only with each other, with the gate's
enable, and across the bounded crossings from the OCC control registers, so
their early clock sets no skew against the tree, and the timer keeps all
their paths in every mode. Any other register that takes a fast clock
without passing its gate fails the clock tree check. The project's check on
run closure-7's final database measured clk_core at 338.9 ps of insertion
and 67.0 ps of skew (the latest pins under ``clkbuf_3_7_0_core_clk``: the
scheduler's retry request and the transmit engine's selection flops), and
clk_link at 215.3 ps and 35.0 ps, so both trees meet this target (closure-6:
337.9 ps; closure-5:
354.8 ps with the branches on M4 to M7; closure-4: 351.8 ps on the retry
queue's branch; release-1.0: 349.9 ps).

Port delays count from the mean clock arrival at the registers, because the
chip balances its own tree to the block's published insertion delay. The
derivation of each port delay is in the chapter Timing constraints.

The insertion budget of 350 ps is spent about as follows at SS: 20 ps in the
port buffer, 70 ps in the OCC's mux and gate, 60 ps along a trunk of about 100
um from the west edge to the centre of the band, and five levels of BUFx16f
buffers of 22 to 33 ps each, with
leaves of up to 30 sinks within 40 um, and a buffer of its own for any
group of a leaf's sinks that lies over 30 um from the leaf's driver. A wire
repair buffer of the tree builder that is the only load of a branch buffer
and drives only leaf buffers is taken out, and the branch buffer moves to
the middle of those leaves (runs/closure_5.rst gives the trials). Macros
are taken off the tree during clock tree synthesis and hung on the register tree
after it, and the banks may be clocked up to 50 ps early, within the 80 ps
skew, to ease bank input hold and the read path. The trunk and branch nets
route on M6 and M7 with the default rule, and the leaf nets on the signal
layers: on M4 to M7 the router had put the trunk on M4 and the branches
mostly on M4 and M5, at 18 to 20 ohm a micron against 12 on M6 and M7, and
global routing with the branches on M6 and M7 brought clk_core's latest sink
14 ps earlier (runs/closure_6.rst).

Power
-----

The power plan totals the workload's power before the grid is drawn. The
figures below are estimates from the plan, not measurements.

.. list-table::
   :header-rows: 1

   * - part
     - estimate
   * - stated macro power (16 x 2.0, 2 x 1.0, 2 x 1.0, 2 x 1.2 mW)
     - 38.4 mW
   * - macro clock edges at 1.345 pJ, gated by access (about 2.7 bank
       accesses a core cycle and four FIFO sides at the link rate)
     - 6.7 mW
   * - flops, clock tree and logic at the workload's activity
     - 10 to 15 mW
   * - total
     - about 60 mW, 86 mA at 0.7 V

Power enters at bump pads on M9 on a 40 um pitch for each rail, VSS offset by
20 um from VDD: about 15 bumps a rail over the core, so about 6 mA a bump. The
top mesh runs on M8 (horizontal) and M9 (vertical) and is fed at several
points on the straps under each bump. Rails run on M1 and M2 and straps on M5
and M6, with M5 straps over every macro's M4 supply pins. M7 carries signals
only. The drop limit is 3% of the supply on each rail. The requirements' stated
macro figures are added by sign-off to the Liberty power, so the plan counts
both.

The first routed layout (run route-screen) gives the plan's result beside
sign-off's figures. Sign-off's power comes from the workload run on the
final netlist with extracted parasitics, and its drop from a static analysis
at that power with each rail fed at its bump points. Both rest on the
macros' stated power and typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - route-screen
   * - macros
     - 45.1 mW (stated power and clock edges)
     - 46.8 mW
   * - clock tree
     - within 10 to 15 mW for flops, tree and logic
     - 12.5 mW
   * - flops and logic
     - within 10 to 15 mW for flops, tree and logic
     - 17.2 mW (flops 14.3 mW, logic 2.9 mW)
   * - total
     - about 60 mW
     - 76.5 mW, with 3.2 mW of leakage in all
   * - static drop, VDD
     - under 3%
     - 14.2%
   * - static drop, VSS
     - under 3%
     - 7.7%

The route-screen grid had no via stack from the M5 straps to the M8 mesh for
VDD north of the band. pdngen leaves out a stack wherever an M6 strap runs
under the M8 strap, and with M6 on a 5.4 um pitch against M8 on 20 um that
happened on three of the seven VDD straps, both of those over the northern
bank row among them; the macros had no stacks at all. The northern row and
its strips were fed through the rails from the band. The stacks that were
built had M6 landings as tall as the 1.6 um strap, past the kit's 640 nm
maximum M6 width.

The grid is now as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - core straps
     - 0.12
     - 5.4
   * - M5
     - bank straps over the M4 supply pins
     - 0.12
     - 2.7
   * - M5
     - register file straps over the M4 supply pins
     - 0.12
     - 1.35
   * - M6
     - core straps
     - 0.288
     - 5.4
   * - M8
     - mesh, one strap in the middle of each gap between M6 pairs
     - 1.6
     - 10.8 a rail, rails alternating every 5.4
   * - M9
     - mesh under the bumps
     - 1.6
     - 20 a rail

Every crossing of an M5 strap, core or macro, with an M8 strap of its rail
carries a stack of seven cuts a level on a 78 nm pitch, whose M6 landing is
0.52 um tall. M8 joins M9 on a 114 nm cut pitch. M7 carries signals only.
The register files get twice the bank's strap density because the FIFOs and
context files draw three to five times the bank's current for their area.

.. list-table:: Current and stacks by region
   :header-rows: 1

   * - region
     - current
     - stacks VDD / VSS, route-screen
     - stacks VDD / VSS, now
   * - northern banks
     - 25.7 mA
     - 0 / 0
     - 180 / 180
   * - northern channels
     - 2.6 mA
     - 0 / 8
     - 32 / 32
   * - northern strips
     - 3.7 mA
     - 0 / 9
     - 36 / 36
   * - band, macros included
     - 43.1 mA
     - 73 / 36
     - 243 / 290
   * - southern banks and event queue
     - 27.3 mA
     - 0 / 0
     - 192 / 192
   * - southern channels
     - 2.8 mA
     - 16 / 8
     - 32 / 32
   * - southern strips
     - 4.1 mA
     - 16 / 7
     - 30 / 30

Each VDD stack now carries 0.18 mA at most (the band), against none for the
northern row before. The currents are route-screen's sign-off power by
instance at 0.7 V.

.. list-table:: Static drop by region, worst point, VDD / VSS
   :header-rows: 1

   * - region
     - route-screen
     - predicted
   * - northern banks
     - 14.9% / 5.3%
     - 0.8% / 1.2%
   * - northern channels
     - 13.9 to 15.1% / 4.6 to 5.8%
     - 0.8 to 1.3% / 1.1 to 1.6%
   * - northern strips
     - 13.7% / 4.9%
     - 1.2% / 1.4%
   * - band
     - 9.7% / 7.8%
     - 1.9% / 1.7%
   * - southern banks
     - 3.8% / 5.3%
     - 0.8% / 0.9%
   * - southern channels
     - 3.6 to 3.9% / 5.3 to 6.2%
     - 0.9 to 1.4% / 0.8 to 1.5%
   * - southern strips
     - 3.8% / 5.8%
     - 1.4% / 1.2%

Both columns come from one static analysis (run grid-trial): route-screen's final placement
and its sign-off power (76.45 mW), each rail fed at the bump points of
``signoff/power_sources.toml``, with sign-off's layer and via resistances. The
predicted column rebuilds the grid on that placement. On route-screen's own
grid the analysis gives 15.1% and 7.8%, against sign-off's 14.2% and 7.7%, so
it reads slightly high. On the new grid's own detailed placement, without
the clock tree and hold buffers (63 mW), it gives 1.7% and 1.6%.

Sign-off's own analysis of run closure-1, the first routed layout on this
grid, measured 1.68% on VDD and 1.64% on VSS at 71.1 mW, and its DRC check
found no marker of the M6 width rule. Run release-1.0 measured a worst drop
of 1.62% at 74.6 mW, and its DRC check found no marker outside the stock
block's classes.

Test
----

Scan uses the ASAP7 SDFH flops, which have only QN, so each chain inverts.
The flops are swapped and stitched by the project's own scripts into 16
chains, each within one domain: chain 0 holds the OCC control registers, and
chains 1 to 15 are allotted to clk_core, clk_link and clk_cfg in proportion
to their flops, with at least one each. No chain ends on a synchronizer's
first stage. Every OCC flop stays off the chains (trigger, trigger
synchronizer, pulse counter, clock gate enable and mux select), and so do the
reset synchronizers. A gate enable on a clk_core chain would sample nine times
in each clk_scan cycle, so its chain would read a bit short and a stray 1
could pass an extra pulse. The scan chain description lists each of these
flops as left off, with its reason.

Spare cells
-----------

A fix found after hand-off is made in the metal layers only, with spare cells
that the base layers already hold. From release 1.2 on, the block carries
spare groups of one fixed mix, each with its own tie cells:

.. list-table:: Spare group
   :header-rows: 1

   * - kind
     - cells
     - inputs tied
   * - inverters
     - 3 INVx1, 2 INVx2, 2 INVx4
     - low
   * - buffers
     - 3 BUFx2, 2 BUFx4
     - low
   * - NAND2, NOR2
     - 3 NAND2x1, 3 NOR2x1
     - NAND high, NOR low
   * - AOI, OAI
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - AOI low, OAI high
   * - XOR2
     - XOR2x2
     - low
   * - scan flops
     - 2 SDFHx1 (LVT)
     - CLK, D, SE and SI low
   * - ties
     - TIELOx1, TIEHIx1
     - the group's two tie nets

The mix covers the usual repairs (an inversion, a buffer, a gate in a cone,
a parity bit and a register), and XOR2x2 is taken because it is narrower
than XOR2x1. A group is 2.87 um2 with its ties. The logic cells are RVT in
most groups and LVT in the scheduler's and ring control's groups, whose paths
have the least slack; the flops are LVT like every other flop of the design.
Each input sits on one of the group's two tie nets, so an ECO cuts that
branch and connects the input in metal, and it can take either level for an
input that a fix leaves unused. Outputs are open.

The number of groups is 1.5% of the standard-cell area at the start of
detailed placement divided by the group's area. Each unit gets groups in
proportion to its cell area, placed by k-means over its own cells, so that
groups are denser where a unit's cells are. Groups are then added at the
farthest cell until every logic cell has a group site within 20 um. Sites
stay off the macros (with their keepout and 1 um more), the channels' soft
blockages, the bins that needed a density screen in global placement, and
the bins over 0.85 of the horizontal tracks in its first pass's global route.
In run spare-trial, the first build with spares, 11,940 um2 of cells gave 62
groups, and 9 more covered the strips and the channels' outer ends: 71 groups of 27 cells
(1,917 instances, 204 um2), every logic cell within 19.9 um of a site and
6.98 um on average.

A spare flop needs 25 free sites side by side. With every placed cell locked
after the last legalization, such gaps lay up to 51 um from the group's
site in the band. Detailed placement therefore starts with a hard placement
blockage of 50 sites by 5 rows (2.7 x 1.35 um) at each site, legalizes and
repairs around them, and removes them after its last legalization. The
spares are then packed into the nearest free sites, widest first, and a
legalization with every other cell locked confirms that nothing else moves.
In run spare-trial every spare stood within 3.5 um of its site.

The spares are created after the tie split, because ``repair_tie_fanout``
would give every tied input a tie of its own and stops on a ``dont_touch``
cell. Spares, their ties and their tie nets are then ``dont_touch``, so that
repair and resizing leave them. Every later stage counts the spares against
the list that detailed placement writes, and stops on a spare missing or
resized. The flow writes the list of spare cells (name, master, location,
group and region) as a hand-off view.

The flow has one stage that takes spare buffers, the slew ECO after the ECO
route (``flow/eco_slew.tcl``, database ``18_eco_slew``), which it runs only
with ``SLEW_ECO=1``. The ECO route routes
every net again, and a net whose new wire runs longer than the one that the
ECO func stage repaired can end over the slew limit, where no stage may move
a cell any more. The slew ECO gives such a net's driver its SLVT twin where
it has one (same outline and pins), and splits a net that is still over
with the spare buffer nearest to the midpoint between its driver and its far
loads: the spare's input leaves its tie net for the net, and the far loads
move to the spare's output. A used spare keeps its name, master, place and
``dont_touch``, so the spare count still holds, and the stage lists its
edits in ``build/flow/reports/18_eco_slew_edits.txt``. The changed nets,
the tie nets that lost an input and the scan enable nets are routed again
from guides, beside the other nets' wires. In run rel-14
(``runs/rel_14.rst``) that route left 53 violations after six passes and
ran out of the machine's 48 GB in the seventh, so no routed result of the
stage exists yet and no spare is in use in any layout.

The spare flops are named ``spare_*``. Their clocks are tied, so they stay
outside the clock trees and off the scan chains. The scan and floorplan check
and the clock tree check skip exactly those flops and print their count, and
the scan chain description lists them as left off with the reason.

To use a spare flop in an ECO:

- Take its clock from a leaf net of the register tree behind its domain's
  OCC gate, on a leaf whose arrival lies within the skew window of the
  domain's registers. Never take a macro clock gate's net, which runs about
  85 ps ahead of the register mean, or the OCC's free clock ahead of the
  gate, where in capture the flop would take every edge instead of the
  programmed pulses.
- Take its synchronous reset from the reset copy of its region, as every
  other flop there does.
- Stitch it into its domain's chain in metal, between two flops of that
  chain near it, and correct the scan chain description.

Decoupling capacitance stays out of the base. The kit's decap cells have a
LEF view but no Liberty view, so neither their capacitance nor their leakage
can be stated, and they are CORE SPACER cells that the repairs after routing
would have to remove. The base keeps fillers only.

Verification
------------

The self-checking testbench is written from the specification by a different
author from the RTL and uses a transaction-level reference model as its
scoreboard. One run is the sustained workload, which prints the four
throughput figures and gives the activity for power. Two Murphi models check
the message protocol and the scheduler's reservation pipeline. The project's
own scripts cover what sign-off does not measure: utilization, the floorplan
and scan rules, insertion delay and skew, the SLVT share, the scan shift
simulation, the four-state reset simulation, the OCC simulation and the ITP
latency.
