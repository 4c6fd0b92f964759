RTL mends after release 1.2: run fault-bench
============================================

Run ``fault-bench`` checks the RTL mends after release 1.2 (commits 6188eae
to faefaf9, listed in rtl_freeze.rst) with the bench tests written for them.
Each new test was run on the RTL of release 1.2 first, where it failed for
the fault's cause, and then on the mended RTL, where it passes. The run, on commit 2484bc3, used
``signoff run --only design,bench``, ``--only coverage`` and ``--only
mutants`` with their own output folders, the project's ITP latency check,
and the four-state reset simulation on the synthesized netlist of run
mend-1.

.. list-table:: Tests on the RTL of release 1.2 and on the mended RTL
   :header-rows: 1

   * - test (run)
     - release 1.2 RTL
     - mended RTL
   * - ``clear_stream`` (``workload``)
     - RING_PTR[19] reads 00000075h after the stream, 117 words held, and
       packet 0, complete before the disable, is sent
     - passes
   * - ``clear_full_ring`` (``workload``)
     - ``pk_in_tready`` low for 3,000 core cycles after the disable of
       endpoint 20, in all four variants
     - passes
   * - ``clear_receive`` (``random``)
     - the packet delivered after the disable at 150 link cycles (209 bytes)
       is none of the 12 sent
     - passes
   * - ``clear_drain`` (``stalls``)
     - ring_ctrl's assertion on a completion with a count of 0; without
       assertions, RING_PTR[3] 00C60000h and 78 packets delivered for 3
     - passes
   * - ``slot_credit``, ``slot_stat`` (``reset_first_access``)
     - sched's assertion on a reserved count below 0; SLOT_STAT[3] read
       00000C00h while the release pointer moved on by 165 words
     - pass
   * - ``transmit_depth`` (``random``)
     - five slots with reserved packets while ``lnk_tx_ready`` is low
     - passes, at most two
   * - ``retry_ahead`` (``reset_core``)
     - 0 of the 6 data packets due after ACK Seq 3 NumP 6
     - passes, 3 to 5 sent again and then 6 to 8
   * - ``itp_link_reset`` (``reset_link``)
     - INTERVAL and ITP_DELTA read 0 after a link reset, and extra packets
       leave for the packer
     - passes
   * - ``framing_endpoint``, ``framing_cut`` (``crc``)
     - event 00050006h where 00050506h is due; one event 00051106h where
       00031106h and 00050006h are due
     - pass

Three tests were added for mutants that the mutant check left alive on the
mended RTL. ``clear_other_pages`` (run ``stalls``) writes IRQ_STATUS,
SLOT_CFG, EP_STAT and read-only addresses whose bits [7:3] name an endpoint
in flight, and catches the decode of ``ep_clear`` that ignores the page.
``slot_sequence`` (run ``reset_first_access``) has interrupt IN endpoints 17
to 31 send two bursts, reconfigures them in the documented order, and
expects Seq 0 again. The mutant that it was written for (sched.sv, the
sequence state of endpoint 18, the enable of the update after a SLOT_CFG
write stuck at 0) still survived it: the mutated enable is that of the
isochronous request's Sequence Number, which no test sent to endpoint 18
with a value other than the next one. ``request_sequence`` (same run) sends
ACK Seq 5 and then ACK Seq 20 to isochronous IN endpoints 17 to 31. On a
copy of the RTL in which endpoint 18 ignores the request's Sequence Number
it fails with ``lnk_tx sent DP D1 ep 2 seq 0 ... expected ... seq 5``.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - result
   * - bench
     - 18 of 18 items, all 12 runs pass; 29.3 s for the 12 runs one after
       another while detailed routing ran beside them (27.3 s at the
       freeze). link_tx 1.000, link_rx 0.996, packer_in 0.9998, packer_out
       0.9915 words a cycle, as at release 1.2
   * - coverage
     - 98.44% of lines, 97.85% of branches. Of the 28 points not reached,
       seven are the transmit engine's and the egress's drops of a burst
       whose endpoint is disabled at a given step of its descriptor chain,
       its header or its CRC word (``coverage/uncovered.txt``)
   * - mutants
     - 93.3% (28 of 30) and 95% (19 of 20 in control), as at the freeze.
       The three survivors are the rows in signoff/pending. The first run
       on the mended RTL left two more (90% and 90%), which the tests above
       now catch
   * - ITP latency
     - 3 link cycles for each of 33 ITPs in the workload run
   * - four-state reset simulation
     - passes on the synthesized netlist of run mend-1: 0 outputs failed

What the tests leave out
------------------------

- ``clear_drain`` accepts any in-order prefix of whole packets delivered
  after the disable, because the ports do not show which packets had
  started before ``cfg_ack``. ``clear_receive`` accepts an empty ring or
  the packet in progress whole, and ``itp_link_reset`` the old or the new
  number with its Delta, as the chapter Ports and registers allows.
- The reset skew case of the ITP crossing (a link reset whose clear of the
  toggle reaches one flop a clk_link edge before the RX FIFO's flush
  request) has no test, because RTL simulation has no skew. The toggle is
  no longer cleared by a link reset at all, so the case no longer exists in
  the RTL.
- Left out: the retry variant with ACK Seq 6 after the resend, the IN side
  of ``slot_credit`` and ``slot_stat``, a replacing isochronous request
  renumbering bursts under backpressure, and a disable in the exact cycle
  of an egress start or two disables within five cycles. ``clear_receive``
  and ``clear_full_ring`` use a few fixed timings, not a sweep.
- A packet in progress at the packer ingress is always dropped with
  EV_DROPPED reason 2, and one at the receive side is dropped with no event.
  The chapter lets a packet in progress use either context, and no test
  requires the other outcome.
- Payload writes of an ingress packet dropped by the disable that are
  already in the two-entry write queue still land in the old ring area a
  few cycles after the emptying. A packet still leaving on ``lnk_tx`` reads
  its payload from the emptied ring, so a ring that is enabled and written
  again within that time can send new words with a valid CRC-32. Neither
  case has a test.
