Design review
=============

The table keeps each fault found in the plan, its severity, the fix, and the
test or run that covers it. Rows R1 to R13 and S1 to S6 are the first round,
entered with the plan before the units were designed. Rows S7 to S11 are the
second round, for the changes that run route-screen's sign-off reports called
for: the reset pipeline, the OCC's own flops and the clock tree, ``scan_en``
in shift, and the grid's via stacks. Rows T1 to T5 are the third round, for
the spare cells of the base after release 1.1. A row whose test or run does
not exist yet, or has not passed, says that it is open. A row that has passed
names the run. The bench runs passed in the sign-off bench check of run
closure-7 (18 of 18 items), and the two Murphi models in run freeze-bench,
whose models have not changed since.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One read select for both the transmit engine and the egress needs 1.35
       reads a cycle with an OUT burst and IN traffic at once, so either the TX
       FIFO underruns the link or the egress falls to 0.65 words a cycle.
     - high
     - Two 16-way read selects, one for each reader. At a shared bank the
       packer streams come first, because with the transmit engine first the
       workload run measured 0.95 words a cycle at the packer.
     - bench run ``test=workload``, passed in run closure-7 (link_tx 1.000,
       link_rx 0.996 words a link cycle)
   * - R2
     - A pick read stale eligibility, so one complete packet won three picks
       and was sent three times.
     - high
     - Packet and record reservations set in the pick's third cycle and
       credited back by ring control and the retry queue.
     - pipeline model, passed in run freeze-bench; bench run
       ``test=rings``, passed in run closure-7
   * - R3
     - Isochronous IN packets waited for an ACK that never comes, so the ring
       filled and ``pk_in_tready`` stalled every endpoint.
     - high
     - Release by endpoint type: isochronous packets are released when their
       last word is in the TX FIFO and take no record.
     - message model, passed in run freeze-bench; bench run
       ``test=workload``, passed in run closure-7
   * - R4
     - IN bursts went out without a host request and nothing sent ERDY.
     - high
     - An IN slot needs an outstanding request and its burst is capped at
       NumP; ERDY follows an NRDY once a packet is complete.
     - message model, passed in run freeze-bench; bench run
       ``test=nrdy_erdy``, passed in run closure-7
   * - R5
     - Writing the descriptor took a payload cycle, so one-beat packets ran at
       0.5 words a cycle.
     - medium
     - A second write request for descriptors with a one-entry holding
       register.
     - bench run ``test=workload``, passed in run closure-7
   * - R6
     - A registered ``lnk_tx_ready`` lost the word presented on a stalled edge.
     - medium
     - ``lnk_tx_ready`` acts on the output register's hold through one mux.
     - bench run ``test=stalls``, passed in run closure-7
   * - R7
     - A reset of one domain in mid-packet left a packet open at both link
       ports.
     - high
     - ``link_tx`` ends an open packet with the bad flag; after a flush the
       receive side drops words until the next packet start.
     - bench runs ``test=reset_core`` and ``test=reset_link``, passed in
       run closure-7
   * - R8
     - ``lnk_rx`` could not refuse a word while the receive side was in reset.
     - medium
     - ``lnk_rx_ready``, low until link_rx and the RX FIFO handshake are out of
       reset, and also while the RX FIFO has fewer than eight free entries, so
       that no word taken at the port is lost.
     - bench runs ``test=reset_core`` and ``test=reset_link``, passed in
       run closure-7; the RX FIFO part by the 60-PING phase of
       ``test=crc``, which failed until ``lnk_rx_ready`` followed the free
       entries and passed in run closure-7
   * - R9
     - Ready and valid flops with a synchronous reset completed a transfer on
       the first edge after reset asserted.
     - medium
     - Port ready and valid flops are gated by the reset synchronizer's
       output, which falls at once.
     - bench runs ``test=reset_core``, ``test=reset_link`` and
       ``test=reset_cfg``, passed in run closure-7
   * - R10
     - The OCC trigger flop on a scan chain decided by its last shifted bit
       whether capture pulses happen.
     - high
     - Trigger, synchronizer and pulse counter off the chains; the trigger is
       held clear while ``scan_en`` is 1; the OCC control registers form a
       chain of their own.
     - OCC four-state simulation (``scripts/occ_sim/occ_sim.sh``, 576 runs
       with both OCCs on chain 0 at the shortest capture window: each fast
       clock alone with one and two pulses over 16 clk_scan phases and four
       preloads, and both together over 8 x 8 phases) and scan shift
       simulation (``scripts/scan_shift/scan_shift.sh``, fast clocks running,
       all 16 chains at their described lengths), both passed in run
       closure-7's own checks, the scan shift on the final netlist
   * - R11
     - Ungated macro clocks cost about 105 mW, which drops 4.8% at one source
       point a bump.
     - high
     - A clock gate in every macro wrapper; the power plan totals the power
       first; several source points a bump.
     - sign-off's power and ir checks with the bump points as sources, run
       closure-7: 74.6 mW at the workload (clock 9.9 mW) and a worst drop
       of 1.62%, passed. The drop first passed in run closure-1, at 1.68% on
       VDD and 1.64% on VSS
   * - R12
     - Three comparison levels a cycle take about 1,085 ps against 1,077 ps.
     - medium
     - At most two comparator delays a cycle in the three-cycle pick loop.
     - sign-off's slack check, run closure-7: setup met in every mode at
       SS, the worst path (+16.6 ps) from ``u_cfg_regs/cfgr_addr[7]`` into
       ring control
   * - R13
     - A two-entry egress skid buffer cannot hold the reads in flight when the
       packer drops ``pk_out_tready``.
     - medium
     - A landing FIFO of at least eight entries, with reads issued only
       against free entries.
     - bench run ``test=stalls``, passed in run closure-7
   * - S1
     - An interrupt IN endpoint that has used its burst count and holds its
       records gets a retry request. The retry can only go through the
       scheduler, which finds the slot ineligible, and the records are freed
       only by an ACK that needs the retry, so the endpoint stalls.
     - high
     - A retry is eligible outside the interval's burst count and the
       free-record test, reuses the held records and rewinds the read pointer.
     - pipeline model, passed in run freeze-bench (its retry path does not
       yet cap a retry by NumP); bench run ``test=retry``, passed in run
       closure-7
   * - S2
     - A packet completes in the cycles between the receive engine choosing
       NRDY and the mark being written, so no ERDY is ever sent.
     - high
     - ERDY follows the held condition (mark set when the NRDY is sent, and a
       complete packet present), so it always comes after the NRDY.
     - message model, passed in run freeze-bench; bench run
       ``test=nrdy_erdy``, passed in run closure-7
   * - S3
     - An isochronous IN request that finds no packet gets no answer, and its
       NumP is served in a later interval that the host did not ask for.
     - high
     - A zero-length data packet with the last-packet flag; a short burst ends
       with the flag; the rest of a request is cleared then and at the
       service interval boundary.
     - message model, passed in run freeze-bench; bench run
       ``test=rings``, passed in run closure-7
   * - S4
     - The scheduler picks a burst for a busy engine, which either blocks the
       other direction's due slot or queues picks behind a long packet.
     - medium
     - Eligibility includes that the slot's own engine can take a burst, with
       one executing and one waiting burst at each engine and picks in flight
       counted. A burst counts as executing until its last packet has left
       the engine.
     - pipeline model, passed in run freeze-bench; bench runs
       ``test=intervals``, passed in run closure-7, and
       ``test=transmit_depth``, passed in run fault-bench
   * - S5
     - After a link-only reset the transmit engine continued its packet from
       the middle, so the link sent payload with no header.
     - high
     - On a TX FIFO flush the transmit engine discards the rest of its open
       packet, settles its counts, and resumes at a packet start.
     - bench run ``test=reset_link``, passed in run closure-7
   * - S6
     - A link-only reset after an odd number of ITPs flips the interval toggle,
       which clk_core takes for a new bus interval.
     - medium
     - A link reset keeps the toggle and the held ITP values and clears only
       the interval measurement, so every toggle change is a good ITP. Only
       the core's flush request clears them, while clk_core ignores the
       toggle until the cleared value has arrived.
     - bench runs ``test=reset_link``, passed in run closure-7, and
       ``test=itp_link_reset``, passed in run fault-bench. The reset skew
       case has no bench test, because RTL simulation has no skew
   * - S7
     - With the reset pipeline, the logic behind a port takes reset some
       edges after the pin falls. ``rst_link_n`` falls while the link holds
       the last word W of an OUT packet, with ``lnk_rx_ready`` already gated
       low. Before the reset copy arrives, ``link_rx`` registers W into the RX
       FIFO and the core side, not in reset, reads it and commits the packet.
       After the reset the link offers W again and it is taken twice.
     - high
     - Port register loads, the two-clock FIFOs' write and read enables and
       each FIFO's flush request act on the asynchronously asserted reset,
       like the pins. The pipeline's copies govern only the release.
     - bench run ``test=reset_once``, passed in run closure-7; it fails on
       an RTL whose port loads and FIFO enables wait for the copy
   * - S8
     - A gate enable flop of an OCC on a clk_core chain samples nine times
       per clk_scan cycle, so its chain reads a bit short and a stray 1 can
       pass an extra pulse.
     - medium
     - Every OCC flop stays off the chains: trigger, synchronizer, pulse
       counter, gate enable and mux select. The scan chain description lists
       each of them as left off, with its reason.
     - scan chain description, which lists all 14 OCC flops as left off
       with their reasons (run closure-1); scan shift simulation with the
       fast clocks running, all 16 chains at their described lengths on the
       final netlist, passed in run closure-7, whose own tests rejected a
       chained gate enable
   * - S9
     - The select flop returns the mux to clk_scan at the first falling edge
       of clk_scan after ``scan_en`` rises. With the trigger at 10 ns and
       ``scan_en`` raised again, valid at 14 ns, the second clk_core pulse
       (13.4 to 16.2 ns) is cut below half a period or lost at 15 ns.
     - medium
     - The OCC programming note in the integration notes states the shortest
       capture window and the first valid shift edge after it.
     - OCC four-state simulation at the shortest window of two clk_scan
       edges (576 runs: one and two pulses in each domain alone and both
       together, at clock phases across a period), passed in run closure-7,
       whose own tests rejected a window of one edge
   * - S10
     - ``scan_en`` is held by case analysis in every mode, so its paths to
       every scan flop's enable, to the OCC's select flop (falling edge of
       clk_scan) and to the trigger flop are timed in none.
     - medium
     - The shift mode times ``scan_en`` on clk_scan with its 4 ns budget to
       every pin that it reaches.
     - sign-off's slack check in shift, run closure-7: setup met with
       +131.4 ps, the worst path from ``scan_en`` to
       ``u_occ_link/scan_select_q``, and hold met, +5.6 ps at FF as in the
       other modes
   * - S11
     - The northern bank row had no via stack from M5 to M8, so it was fed
       through the rails from the band (14.2% drop on VDD in route-screen),
       and the stacks' M6 pads, as wide as the 1.6 um M8 strap, broke the
       640 nm maximum M6 width.
     - high
     - Every region, the bank rows and their channels included, reaches the
       mesh at the density that its current needs, with every landing pad
       inside the kit's width rules.
     - sign-off's ir and drc checks, run closure-7: a worst drop of 1.62%
       (VSS, VDD 1.40%) and no DRC marker outside the stock block's classes,
       passed. The ir check first passed in run closure-1 (1.68% on VDD and
       1.64% on VSS), whose drc check found no M6.W.2
   * - T1
     - The spares are made dont_touch before detailed placement splits the
       tie nets. ``repair_tie_fanout`` then disconnects every spare input to
       give it a tie of its own and stops with ODB-0370, so no build gets
       through placement. The tree builder stops in the same way on a
       dont_touch spare flop.
     - high
     - The spares are made after the tie split, and dont_touch is set on
       the spares, their tie cells and their tie nets.
     - closed by run release-1.2: every stage from detailed placement to
       the ECO route passed with the spares in and counted 1,917 spares
       against the list, none missing or resized; the spare count test
       rejects a removed and a resized spare (``make own-tests``)
   * - T2
     - A spare flop with a tied clock fails the clock tree check's item for
       unclocked flops. As a scan flop it fails the coverage item of the
       floorplan and scan check, which wants every scan flop on one chain,
       and as a plain flop an ECO flop could never join a chain.
     - high
     - The spare flops are scan flops named ``spare_*`` and left off the
       chains with a reason. The scan and clock tree checks skip exactly
       those and print their count, and the chain description lists them.
     - closed by run release-1.2: the scan and clock tree checks passed on
       its final database with 142 spare flops left out of each. In
       ``make own-tests`` the scan check rejected a functional flop renamed
       ``spare_x`` and taken off its chain, and the clock tree check
       rejected a functional flop with its clock tied and still timed a
       flop renamed ``spare_x`` on its clock
   * - T3
     - An ECO flop clocked from the nearest clock net can land on a macro
       clock gate's net, about 85 ps ahead of the registers' mean arrival
       with 112 ps of skew, or on the OCC's free clock, where in capture it
       takes every edge instead of the programmed pulses.
     - medium
     - An ECO flop takes its clock only from a leaf net of the register tree
       behind its domain's OCC gate, within the skew window, its reset from
       its region's reset copy, and its chain link in metal.
     - the plan's section Spare cells states the rule; the sign-off and
       clock tree check of the ECO that uses a spare flop, open until then
   * - T4
     - Decap cells are CORE SPACER cells without a Liberty view. Placed
       before routing they block the repairs after routing, a filler removal
       ahead of an ECO deletes them without notice, and neither their
       capacitance nor their leakage can be stated.
     - high
     - The new base has no decap, only fillers, and the README lists decap
       as left out, with the reason.
     - none needed; the README lists decap as left out, with the reason
   * - T5
     - A tie cell for each spare input adds about 4,300 ties (190 um2) and
       nearly doubles the spare area. The groups land mostly in the
       scheduler's and ring control's dense bins, where detailed routing
       reached zero violations only in its last pass, and their
       legalization moves the flops that set clk_core's latest sink
       (338.9 ps of 350 ps).
     - high
     - One TIELO and one TIEHI a group, whose branches are cut in metal
       when a spare is used, with the ties inside the 1.5% share. The groups
       stay out of the screened bins, and the new base is closed again from
       its own run.
     - closed by run release-1.2 (runs/release_1_2.rst, beside release
       1.1's figures): detailed routing and the ECO route ended at 0
       violations, clk_core 343.1 ps of insertion and 66.0 ps of skew at
       SS, setup +16.4 ps and hold +5.2 ps, SIGNOFF PASS
