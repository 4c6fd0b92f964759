RTL freeze
==========

The RTL is frozen at commit 44b5c7d. Run ``freeze-bench``
ran ``signoff run --only lock,design,bench,coverage`` and ``--only mutants``
on that RTL and bench, and ``make model`` and the project's OCC and ITP
checks ran on it too.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs pass, 27.3 s of simulation; link_tx 1.000, link_rx 0.996,
       packer_in 1.000, packer_out 0.9915 words a cycle
   * - coverage
     - 99.19% of lines, 98.73% of branches
   * - mutants
     - 93.3% (28 of 30) and 95% (19 of 20 in control); the three survivors are listed in signoff/pending
   * - protocol models
     - no error, messages in 246 s and pipeline in 160 s
   * - ITP latency
     - 3 link cycles for each of 25 ITPs in the workload run
   * - OCC simulation
     - 384 runs pass

Changes before the freeze
-------------------------

The first full pass (cts-80k, route-80k) and the bench asked for these
changes. Each keeps the behaviour at the ports that the chapter Ports and
registers specifies.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - bank grants from 4-bit bank compares against the higher requests
     - the OR over 16 banks spanned both rows, about 360 ps of the worst
       placed path
   * - TX FIFO flush registered into the transmit engine, marks applied one
       cycle after selection
     - the reset handshake reached the endpoint marks through 19 levels
   * - descriptor request of the transmit engine registered
     - about 270 ps before the bank on the arbitration path
   * - one-hot ring select from the ingress, the transmit and the receive
       engines into ring control
     - the select decode took about 300 ps of the ingress ring lookup
   * - receive engine: access step decoded from the state, descriptor write
       requested in the CHECK cycle, room computed after the register
     - the receive state address and event data were reached through the
       grant and a 365 ps free-words sum
   * - ingress: a granted descriptor leaves its queue one cycle later, both
       candidate rows added before the select
     - the ingress lookup missed by 264 ps before repair
   * - scheduler: request match per slot and burst-endpoint compare
       registered a cycle early
     - the NumP update took 24 levels
   * - ``lnk_rx_ready`` low while the RX FIFO has fewer than eight free
       entries
     - the new 60-PING phase of ``test=crc`` lost 19 answers, against the
       chapter Ports and registers, section Link interface
   * - reset on ``pk_out_tlast``
     - the four-state reset simulation of the cts-80k netlists left it
       unknown after reset

A trial placement of the pipelined RTL (outside the flow's build folder) met
clk_core with 38.6 ps after repair, against 2.7 ps in place-80k, with 81,508
synthesized cells (80,774 before). Its worst paths are now the receive
engine's own state machine, the register port reads, and the core reset
net, which repair buffers as a chain of ten BUFx16f.

Changes after the freeze
------------------------

Each change after commit 44b5c7d names its reason in its commit message.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 7a9115b
     - ``pk_out_tlast`` loaded only with a word (skid register or FIFO pop),
       so it is 0 between packets
     - the four-state reset simulation failed on the global-route netlist of
       44b5c7d: the reset flop was reloaded every cycle, while the output
       register was empty, from an unwritten FIFO entry's flag, so the
       output was unknown 3 ns after the resets' release. The bench passed
       on the change (18 of 18 items, 71 s).
   * - b300971
     - the TX taken count's Gray flops (``u_link_tx/taken_gray_q``, from
       commit dffd17f) loaded from the count one link cycle after it
     - the tree stage of commit b789443 timed the count's crossing into
       clk_core as a clk_link to clk_core path (-60.9 ps setup, -102.8 ps
       hold at FF): synthesis had merged the Gray count's top flop into
       ``taken_count_q[7]``, which loads the same value in the same cycle and
       which the crossing's bound does not name. A keep attribute (commit
       bd06b59) kept the flop but not its fanout. The count now reaches
       clk_core one link cycle later; the bench passed on the change (18 of
       18 items, 59 s, ``test=flush_select`` among them), and synthesis
       keeps all eight Gray flops.
   * - 6188eae, 6d9db1e, e0f72d3, fa46f6b, 92783ed, d2d16f4
     - a write of EP_CFG_LO with enable 0 reaches every unit that holds ring
       state of the endpoint (``ep_clear``). pk_ingress drops its chained
       write pointers, its queued descriptors and the open packet of the
       endpoint, rx_engine drops the open OUT packet, tx_engine and
       pk_egress drop their bursts and packets (one already leaving at a
       port ends whole), ring_ctrl drops updates that land in the cycle of
       the emptying or the one after, and sched clears the endpoint's
       reservations
     - the release 1.2 fault report: stale pointers written back into the
       emptied ring, packets sent that were complete before the disable,
       ring counts below 0 and ``pk_in_tready`` held low for good. Bench
       tests ``clear_stream``, ``clear_receive``, ``clear_drain`` and
       ``clear_full_ring``
   * - b36290a, 6c3e36b
     - each packet and record credit returns to the endpoint that its burst
       was issued for, and SLOT_STAT of a disabled slot shows the reserved
       count of the endpoint it names
     - the same report: a SLOT_CFG write during a burst moved its credits to
       another endpoint, and SLOT_STAT read 0 while the burst still ran.
       Bench tests ``slot_credit`` and ``slot_stat``
   * - beb8423
     - a transmit burst counts against the engine until its last packet has
       left the streamer
     - the same report: five bursts issued while ``lnk_tx_ready`` was low,
       against one executing and one waiting. Bench test
       ``transmit_depth``
   * - faefaf9
     - an interrupt IN ACK past the packets resent since a retry's rewind
       rewinds the endpoint to its new oldest held packet
     - the same report: the endpoint stopped for good. Bench test
       ``retry_ahead``
   * - 02ad3d1
     - a link reset keeps the ITP receiver's toggle and held values; only the
       core's flush request clears them
     - the same report: a link reset alone set INTERVAL and ITP_DELTA to 0.
       Bench test ``itp_link_reset``
   * - a8f9b20
     - a framing error takes the endpoint from a DW1 that carries ``eop``,
       and a one-word packet that cuts an open packet posts its own event
     - the same report: the wrong endpoint, and one event for two errors.
       Bench tests ``framing_endpoint`` and ``framing_cut``
   * - cb2be59, 90fe456, 50b3a4b
     - an emptying that meets a packet that the transmit streamer or the
       egress is still reading keeps the ring's pointers until that packet's
       end, and pk_egress starts no burst of the endpoint before then
     - a fault report against main after these mends: EP_CFG_LO enable 0
       and then enable 1 while a 1,024-byte packet was leaving sent or
       delivered it with the next packet's bytes from byte 184 to 736 on.
       Bench tests ``clear_transmit_whole`` and ``clear_egress_whole``
   * - 6842bf6
     - a write of EP_CFG_LO while the endpoint's enable is 0 starts its ring
       empty at offset 0, unless the ring's packet is still held and the
       write keeps the held ring's base and size; such a restart cancels the
       held packet's release
     - a fault report against main after these mends: after a disable that
       met a leaving packet, the ring kept the old ring's offsets (129 after
       a 1,024-byte packet), so a new ring of 128 words was written from
       word 129 on, inside the next endpoint's ring, and the egress refused
       the host's packets. Bench test ``clear_new_ring``, which fails on
       commit 9c67c25 in all six of its new-ring cases

Reset distribution after route-screen
-------------------------------------

Run route-screen missed func setup by -99.7 ps at 583 endpoints. Of these,
542 were the synchronous reset fanout of ``u_rst_sync_core/stage2_q``, one
flop that reached the whole core domain through five BUFx16f and three
levels of BUFx2 and was clocked 44 ps after the registers that it reset.
Three RTL changes follow from it.

* Each domain's reset passes a reset copy of two flops in each unit or
  region before it reaches any flop, 48 copies in all, as the chapter USB
  endpoint engine gives in its section Clocks and modes. A domain now leaves
  reset on the fourth edge after its pin rises instead of the second.
* Port ready and valid gating, port register loads, the two-clock FIFOs'
  write and read enables, their flush requests and the levels that cross
  into another domain act on the synchronizer's output at once and are
  released with the copy. Without this, a word that the link layer offers
  again after a reset of clk_link could be taken twice.
* A transaction packet or ERDY that the TX FIFO flush finds in the
  transmit engine's header, among them one selected in the cycle that the
  flush rises, is sent whole after the flush instead of being dropped, as
  the chapter Ports and registers, section Resets, requires.

.. list-table:: Checks on the changed RTL
   :header-rows: 1

   * - check
     - result
   * - bench
     - 18 of 18 items pass. The figures are those of the freeze (link_tx
       1.000, link_rx 0.996, packer_in 0.9998, packer_out 0.9915 words a
       cycle).
   * - coverage
     - 99.06% of lines, 98.56% of branches. Two branches more are not
       reached, the ACK that arrives while retry_queue waits for a rewind
       and the restart of a transaction packet at a flush, which only
       ``test=flush_select`` reaches.
   * - mutants
     - 90% (27 of 30) and 90% (18 of 20 in control), against 93.3% and
       95% at the freeze. The freeze's three survivors remain. Two are new
       draws, the scan mode input of a scheduler slot's reset copy and the
       context load of ring 29 held on.
   * - four-state reset simulation
     - passes on the synthesized netlist, and the broken clk_cfg
       synchronizer is still rejected (2 of 2 cases)
   * - synthesis
     - 82,082 cells against 81,722, and 12,895 flops against 12,799. The
       48 copies stay apart (42 in clk_core, 5 in clk_link, 1 in clk_cfg),
       and the largest drives 416 flops.
   * - test ``flush_select`` (not yet in the bench list)
     - fails before and after the change, with 32 errors against 41. The
       packet is still lost at 31 of its 60 points (ERDY 9 to 21 and
       PING_RESPONSE 11 to 28 core cycles in), where its last word had left
       the header before the flush reached the engine. The flush empties
       the FIFO, and the engine does not send such a packet again. The one
       other error (``lnk_rx_ready`` high at 9147.2 ns while ``rst_link_n``
       is low, where the pin falls on a clk_link edge) comes alike on the RTL
       of commit 7a9115b.
