Timing constraints
==================

The engine is timed in three modes, each with its own SDC in ``constraints/``:
``func.sdc`` for functional operation, ``shift.sdc`` for scan shift and
``capture.sdc`` for at-speed capture. They share the clock definitions
(``clocks.tcl``), the port groups with their drivers and loads (``ports.tcl``),
the derates (``derates.tcl``) and the crossing bounds (``crossings.tcl`` and
``domain_crossings.tcl``), which sit beside them. Times are in ps and
capacitances in fF, as in the ASAP7 Liberty. The limits that sign-off holds
the SDC to are in ns.

Clocks
------

Every clock is created on its own port and is asynchronous to the others.
Setup uncertainty is 3% of the period, and hold uncertainty is 10 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
     - modes
   * - ``clk_core``
     - 1111
     - 34
     - 10
     - func, shift, capture
   * - ``clk_link``
     - 1600
     - 48
     - 10
     - func, shift, capture
   * - ``clk_scan``
     - 10000
     - 300
     - 10
     - func, shift, capture
   * - ``clk_cfg``
     - 10000
     - 300
     - 10
     - func

``clk_core`` and ``clk_link`` are defined in the test modes too, because the
trigger synchronizer, pulse counter and gate enable flop of each OCC run on the
free-running fast clock. ``clk_scan`` is defined in functional mode, because the
OCC control registers run on it.

No generated clock is used. Each OCC mux and the test clock mux carries exactly
one clock in every mode, so every register is timed on a clock named as in the
specification's limits, and each port budget counts from the registers of its
own clock.

Modes
-----

The mode is set by case analysis on the test pins. The OCC mux select is the
output of ``scan_select_q``, a flop on the falling edge of ``clk_scan`` that
follows ``scan_en``, gated by ``scan_mode``. The timer does not carry a
constant through a flop, so each test mode also sets the select to the value
that it holds throughout the mode. Capture holds the flop's output. Shift
holds the output of the gate after it (the driver of net
``u_occ_*/scan_select``) instead, because ``scan_en`` is timed in shift and the
select flop and the trigger flop, which reads the select flop, are among its
endpoints. The OCC gate enable is never held by case analysis. It stays a flop
output, so the timer passes the fast clock through the gate.

.. list-table::
   :header-rows: 1

   * - mode
     - pin
     - value
     - reason
   * - func
     - ``scan_mode``
     - 0
     - The OCC muxes pass the fast clocks and the test clock mux passes
       ``clk_cfg``.
   * - func
     - ``scan_en``
     - 0
     - Every scan flop takes its enable straight from the pin, so the pin
       must be low in functional operation.
   * - func, capture
     - ``scan_in[15:0]``
     - 0
     - The chip parks the chain inputs outside shift, and with ``scan_en``
       low no flop takes them.
   * - shift
     - ``scan_mode``
     - 1
     - The cfg registers run on ``clk_scan``. ``scan_en`` is not held: it is
       timed as a port (see Port budgets).
   * - shift
     - driver of ``u_occ_*/scan_select``
     - 1
     - Both OCC muxes pass ``clk_scan``.
   * - capture
     - ``scan_mode``, ``scan_en``
     - 1, 0
     - Every scan flop takes its functional input, and the cfg registers run
       on ``clk_scan``.
   * - capture
     - ``u_occ_*/scan_select_q*/Q``
     - 0
     - Both OCC muxes pass their fast clock, gated to one or two pulses.
   * - shift, capture
     - ``clk_cfg``
     - 0
     - The test clock mux takes ``clk_scan`` in place of it.
   * - shift, capture
     - ``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``
     - 1
     - The reset synchronizers pass the pins in scan mode, and the tester
       sets them only while shifting.

In capture, the paths inside ``clk_core`` and ``clk_link`` are timed at the
functional periods, because each OCC passes pulses of its fast clock.

Port budgets
------------

Every budget counts from the rising edge of its clock at the mean clock
arrival of the registers on that clock, because the chip balances its tree to
the block's published insertion delay. A delay is therefore written as
``set_input_delay {*}[at_mean_arrival clk_core] -max 500``, which names the
clock before the tree is built and adds the register nearest the mean as
reference pin after it. The delays are set after the clocks, the case analysis
and the loads.

An input delay is the time that the neighbour needs from the edge to a stable
value at the pin (its clock-to-output, logic and wire). The rest of the period,
less setup uncertainty, is left to the path inside. An output delay is the time
that the neighbour needs before its own edge (wire, logic and setup), so the
output must be stable at the pin that long before the next edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min
     - output max / min
     - left inside, in and out
   * - ``pk_*``
     - ``clk_core``
     - 500 / 60
     - 500 / 0
     - 577, 577
   * - ``lnk_*``
     - ``clk_link``
     - 800 / 100
     - 720 / 0
     - 752, 832
   * - ``cfg_*`` (func)
     - ``clk_cfg``
     - 4000 / 0
     - 4000 / 0
     - 5700, 5700
   * - ``scan_*``
     - ``clk_scan``
     - 4000 / 0
     - 4000 / 0
     - 5700, 5700

The packer gives valid data 500 ps after the ``clk_core`` edge, which leaves
1111 - 500 - 34 = 577 ps for at most one gate and the input register, less its
setup and the 5% derate. It needs the engine's outputs 500 ps before the next
edge, so each output flop and its reset gate must reach the pin within 577 ps.

The link layer gives its words 800 ps after the ``clk_link`` edge. That leaves
752 ps for the port register and for the hold mux that ``lnk_tx_ready``
drives. Its 720 ps input requirement leaves 832 ps for the output registers.

The register bus and the test controller take 4 ns each way of their 10 ns
periods, which leaves 5700 ps inside after uncertainty. The four-phase
handshake keeps ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` stable while
``cfg_req`` is high, so the register port needs no more.

In shift, ``scan_en`` is a port on ``clk_scan`` with the same 4 ns budget. It
reaches the scan enable of every scan flop, the shift muxes of the OCC control
registers and the OCC trigger flops, which take it on the next rising edge,
and the OCC select flops, which take it on the falling edge of ``clk_scan``
5 ns after the rising edge. That leaves the select flops 1000 - 300 = 700 ps
after uncertainty, and less by the time that their clock, at the root of the
tree, arrives before the mean. The OCC programming note in the chapter
Integration notes relies on this path.

The minimum input delay is the earliest that the neighbour's output can change
after the same edge. The packer's 60 ps and the link layer's 100 ps cover the
hold of an input register that is clocked up to half the 80 ps skew after the
mean, with the 10 ps hold uncertainty, so those inputs need no hold buffers
once the tree is balanced. The register bus and the test controller promise
nothing after the edge (minimum 0), so the flow adds hold delay at those
inputs, which is cheap at 10 ns. The minimum output delay of 0 means that an
output must not change before the edge at the neighbour. Every output changes
only after a clock-to-output delay, so this holds with margin.

The scan flops check their scan input whatever the value of ``scan_en``, so
once the chains are stitched, ``scan_in`` reaches the first flop of every chain
and the last flop reaches ``scan_out``. In func and capture the chain inputs
are held at 0, so they start no path, and the chain ends of the fast domains
(and of ``clk_cfg`` in func) are cut from ``scan_out`` (see Exceptions). The
OCC control chain on ``scan_out[0]``, and in capture the cfg chain, stay timed
on ``clk_scan``.

Every port group has a budget in every mode. Where the test controller's clock
runs a group's registers, the group takes its 4 ns budget against
``clk_scan``:

.. list-table::
   :header-rows: 1

   * - mode
     - ``pk_*``
     - ``lnk_*``
     - ``cfg_*``
     - ``scan_*``
   * - func
     - ``clk_core``
     - ``clk_link``
     - ``clk_cfg``
     - ``clk_scan`` (outputs)
   * - shift
     - ``clk_scan``
     - ``clk_scan``
     - ``clk_scan``
     - ``clk_scan``, ``scan_en`` too
   * - capture
     - ``clk_core``
     - ``clk_link``
     - ``clk_scan``
     - ``clk_scan`` (outputs)

Every input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_R``,
and every output drives 4 fF. The resets have no input delay (see
Crossings).

Derates
-------

Cell and net delays are derated by 5% early and late for on-chip variation.
The cell delays of the 22 macros (``fakeram_256x64``, ``fakeregfile_128x64``,
``fakeregfile_32x46`` and ``fakeregfile_64x64``) are derated by 10% instead,
because their Liberty has only a typical view.

Crossings
---------

Every clock-domain crossing is bounded by ``set_max_delay 1111
-ignore_clock_latency`` from its launching registers to the synchronizer's
first stage or to the capture registers of its held data, and its hold check is
cut by ``set_false_path -hold`` on the same paths. 1111 ps is the specification's
ceiling and the shortest period that any crossing meets. It keeps the bits of a
Gray pointer within one period of the faster clock, and held data arrives long
before the synchronized qualifier that lets the other side take it. Hold has no
meaning between asynchronous clocks, and a synchronizer takes any arrival.

.. list-table::
   :header-rows: 1

   * - crossing
     - launching registers
     - capture registers
     - clocks
   * - TX FIFO write pointer
     - ``u_link_tx/u_fifo/write_gray_q``
     - ``u_link_tx/u_fifo/u_write_pointer_sync/stage1_q``
     - core to link
   * - TX FIFO read pointer
     - ``u_link_tx/u_fifo/read_gray_q``
     - ``u_link_tx/u_fifo/u_read_pointer_sync/stage1_q``
     - link to core
   * - RX FIFO write pointer
     - ``u_link_rx/u_fifo/write_gray_q``
     - ``u_link_rx/u_fifo/u_write_pointer_sync/stage1_q``
     - link to core
   * - RX FIFO read pointer
     - ``u_link_rx/u_fifo/read_gray_q``
     - ``u_link_rx/u_fifo/u_read_pointer_sync/stage1_q``
     - core to link
   * - FIFO reset handshakes
     - ``u_link_*/u_fifo/u_write_handshake/request``, ``acknowledge``
       and the same of ``u_read_handshake``
     - ``u_peer_sync/stage1_q`` of the other side
     - core and link
   * - register port reset handshake
     - ``u_cfg_port/u_cfg_handshake/request``, ``acknowledge`` and the
       same of ``u_core_handshake``
     - ``u_peer_sync/stage1_q`` of the other side
     - cfg and core
   * - access request and release
     - ``u_cfg_port/cross_request_q``, ``cross_go_q``
     - ``u_cfg_port/u_request_sync/stage1_q``
     - cfg to core
   * - access taken and done
     - ``u_cfg_port/cross_taken_q``, ``cross_done_q``
     - ``u_cfg_port/u_status_sync/stage1_q``
     - core to cfg
   * - held access type, address and write data
     - ``u_cfg_port/hold_write_q``, ``hold_addr_q``, ``hold_wdata_q``
     - ``u_cfg_port/acc_write``, ``acc_addr``, ``acc_wdata``
     - cfg to core
   * - held read data
     - ``u_cfg_port/result_q``
     - ``u_cfg_port/cfg_rdata``
     - core to cfg
   * - interrupt level
     - ``u_cfg_port/irq_q``
     - ``u_cfg_port/u_irq_sync/stage1_q``
     - core to cfg
   * - bus interval toggle
     - ``u_itp_rx/toggle_q``
     - ``u_itp_rx/u_toggle_sync/stage1_q``
     - link to core
   * - held interval number, length and delta
     - ``u_itp_rx/number_q``, ``length_q``, ``delta_q``
     - ``u_itp_rx/bi_number``, ``bi_length``, ``bi_delta``
     - link to core
   * - OCC trigger
     - ``u_occ_*/trigger_q``
     - ``u_occ_*/u_trigger_sync/stage1_q``
     - scan to fast
   * - OCC pulse count and enable
     - ``u_occ_*/ctrl_enable_q``, ``ctrl_so``
     - ``u_occ_*/pulse_count_q``, ``pulse_enable_q``
     - scan to fast
   * - resets (func)
     - ports ``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``
     - ``u_rst_sync_core``, ``u_rst_sync_link``, ``u_rst_sync_cfg``,
       both stages
     - asynchronous

The names are those of the flattened netlist. Synthesis names a register after
the port that it drives, so ``addr_q``, ``rdata_q``, ``core_number_q`` and
``ctrl_double_q`` of the RTL appear as ``acc_addr``, ``cfg_rdata``,
``bi_number`` and ``ctrl_so``, and ``request_q`` of the reset handshake as
``request``. If you rename a register or a port on these paths, update the
constraints too. A pattern that matches nothing stops the flow.

The OCC crossings are bounded in every mode. The crossings between the
functional domains are bounded in func and capture only. In shift every
register of the three functional domains runs on ``clk_scan``, so those paths
lie inside one clock and are timed as ordinary paths, for setup and for hold.
The reset bounds apply in func. In the test modes the resets are held by case
analysis.

Exceptions
----------

Every exception and case analysis in the SDC has a comment right above it
with its reason. There is no multicycle path, no clock group and no false path
inside one clock.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` on each crossing above
     - see Crossings
     - The paths join asynchronous clocks, and a synchronizer or a
       synchronized qualifier takes the data.
   * - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` from each reset pin to its synchronizer
     - func
     - The reset is asserted asynchronously and released through the
       synchronizer.
   * - ``set_false_path`` from ``clk_core``, ``clk_link`` and ``clk_cfg``
       to ``scan_out``
     - func
     - Nothing samples a chain end in functional operation.
   * - ``set_false_path`` from ``clk_core`` and ``clk_link`` to
       ``scan_out``
     - capture
     - The tester reads the chain ends only while shifting.
   * - case analysis on ``scan_mode``, ``scan_en`` (func and capture),
       ``scan_in``, the OCC mux selects, ``clk_cfg`` and the resets
     - see Modes
     - They set the mode.

The two false paths to ``scan_out`` apply once the chains are stitched, when
the netlist holds scan flops. Before that, the chain ends of the fast domains
are tied off.

Using the constraints in a flow
-------------------------------

Before the tree is built, ``at_mean_arrival`` returns only the clock, and the
port delays count from the clock's edge. After clock tree synthesis, set
``::clock_tree_built`` to 1 and read the SDC again, so that the delays take the
reference pin of the built tree.

A flow that reads a copy of a mode's SDC from elsewhere (OpenROAD-flow-scripts
copies it into its results) finds the shared files beside ``$SDC_FUNC``
instead. Set that variable to the path of ``func.sdc``.

The OCC select constraint of capture names pin ``Q`` of
``u_occ_*/scan_select_q*``. If synthesis maps that flop to a cell with only
``QN``, change the pin and invert the value. The one of shift names the output
pin on net ``u_occ_*/scan_select``, the RTL's select after the ``scan_mode``
gate; if synthesis renames that net, follow it.

What was checked
----------------

Each mode's SDC was read in OpenROAD on the synthesized netlist and on the
scan-stitched, globally placed database (``flow/check_sdc.tcl``, part of
``make -C flow ci``), and on the detailed placement (``CHECK_STAGE`` set to
``8_detail_place``), with the SS Liberty of every threshold flavour and the
macros' Liberty. No pattern matched nothing, and ``check_setup`` found no
unconstrained endpoint. In func it lists the three resets as inputs without an
input delay, since they are bounded by ``set_max_delay`` instead. In every mode
it also counts register pins with more than one clock. That count ignores case
analysis at the clock muxes, and the timer itself clocks each of those
registers by one clock.

``signoff run --early`` on the scan-stitched database judged the three modes
at every corner with ideal clocks. Its exceptions and constrained checks
passed, so every path between two clocks is bounded, and its sdc check
passed all 35 items once the sign-off configuration named a driver for the
clock and reset ports.

Once shift left ``scan_en`` free, the three SDCs were read again by
``flow/check_sdc.tcl`` on the synthesized netlist and on the scan-stitched
database, and passed. The ``scan_en`` paths of shift on the routed database of
run route-screen, at SS and FF, are in the record scan_en_shift.rst in runs/.

Sign-off of run closure-2 (runs/closure_2.rst) timed the routed database
with the built trees in the three modes at SS, TT and FF with extracted
parasitics. Its exceptions (53, covering 761 endpoints), constrained and sdc
checks passed, and so did the crossings. Setup met in shift and at TT and
FF in every mode (worst +120.6 ps in shift at SS); func and capture missed
by -51.2 ps at SS on 12 endpoints of ring control's configuration lookup,
whose routed wires run through the congested slot lookup. Hold missed by
-6.5 ps at FF in func and capture and by up to -22.1 ps in shift, at a
chain input, since that run's final database had no repair after routing.
Both were listed in signoff/pending with their cause; run closure-5 met
both (below).

Sign-off of run release-1.0 (runs/release_1_0.rst; release 1.0, commit
1bef2dd) timed its detailed route in the same way. Setup met in every mode:
+17.6 ps at SS in func and capture and +107.2 ps in shift. Hold missed by
-6.0 ps at FF in each mode on two to four endpoints, the worst the event
queue's write data into its macro (``u_event_queue/store_data[20]`` to the
macro's ``wdata_in[20]``), and in shift also ``scan_en`` to two scan flops by
1.4 and 0.8 ps; nothing missed hold at SS or TT. That database had no repair
after routing, since the run left the ECO route out. The misses were listed
in signoff/pending.

Sign-off of run closure-4 (runs/closure_4.rst, commit 130014b) timed its
detailed route in the same way, after global routing had repaired hold at
the macros' inputs with 16 ps more margin. Setup met in every mode: +19.2 ps
at SS in func and capture and +98.2 ps in shift. Hold missed by 1.6 ps at FF
in each mode on one endpoint, the scan link from
``u_bank_array/eg_rdata_n_q[11]`` into ``u_sched/group_reach_q[0][2]``; the
event queue macro's inputs met. Hold met at SS and TT.

Sign-off of run closure-5 (runs/closure_5.rst, commit 559b150) timed its
final database, the ECO route of the whole block after the ECO stages'
repair in each mode. Setup met in every mode: +22.7 ps at SS in func and
capture and +100.1 ps in shift. Hold met in every mode and corner: +7.5 ps at
FF, +15.6 ps at TT and +24.6 ps (shift) and +30.1 ps (func, capture) at SS.

Sign-off of run closure-6 (runs/closure_6.rst, commit aaf3c04) timed its
final database in the same way, with the clock trees' branches on M6 and M7
and clk_core's mean arrival 13.3 ps earlier than closure-5's. Setup met in
every mode: +17.1 ps at SS in func and capture and +134.0 ps in shift. Hold
met in every mode and corner: +6.9 ps at FF, +15.6 ps at TT and +21.9 ps
(shift) and +29.9 ps (func, capture) at SS.

Sign-off of run closure-7 (runs/closure_7.rst, commit 36c6f5b), the run of
record, timed its final database with the test pins freed for the slew
repair after routing. Setup met in every mode: +16.6 ps at SS in func and
capture (``u_cfg_regs/cfgr_addr[7]`` to ``u_ring_ctrl/ring_cfgr_data[26]``)
and +131.4 ps in shift (``scan_en`` to ``u_occ_link/scan_select_q``). Hold
met in every mode and corner: +5.6 ps at FF, +14.8 ps at TT and +30.5 ps at
SS. No pin is over the slew or capacitance limit in any mode or corner.
