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
