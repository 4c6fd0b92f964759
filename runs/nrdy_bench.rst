An ACK answered with NRDY: run nrdy-bench
=========================================

Run ``nrdy-bench`` checks the bench test ``nrdy_acknowledge`` (commit
d290a7a, in the run ``test=retry,nrdy_erdy,nrdy_acknowledge``). The chapter
Ports and registers, Interrupt IN, says that the host's ACK acknowledges
every packet before its Sequence Number, that acknowledged packets free
their records and ring space, and that one EV_IN_DONE reports them. This
holds for an ACK that the engine answers with NRDY as for any other.

The fault that the test is for: in ``rtl/rx_engine.sv``, line 396, the
receive engine's branch that answers an ACK with NRDY also passes the ACK to
the retry queue (``decide_ack = 1'b1``). With that line emptied, every bench
run on commit dd9f07b passed. The ACK is then only answered, and its packets
are released at the host's next ACK to the endpoint, which the existing
tests always sent before they read the events or the ring's pointers.

What the test does
------------------

Interrupt IN endpoint 20 has a 32-word ring at word 0, a maximum packet size
of 64 bytes and completion events on; slot 0 serves it with MaxBurst 3.

#. The packer sends two packets of 64 bytes (9 words each); the host sends
   ACK Seq 0 NumP 2 and gets Seq 0 and 1.
#. ACK Seq 1 NumP 2, with nothing unsent: NRDY. EV_IN_DONE for packet 0 is
   due, and RING_PTR[20] must read 00090012h (packet 1 alone held).
#. ACK Seq 2 NumP 1: NRDY. EV_IN_DONE for packet 1 is due, and RING_PTR[20]
   must read 00120012h (empty).
#. The packer sends three packets of 64 bytes, which fit in the 32-word ring
   only if both NRDY answers released their packets: ERDY, then ACK Seq 2
   NumP 3 gets Seq 2 to 4. ACK Seq 5 NumP 0 then leaves the ring empty
   after 45 words written: RING_PTR[20] must read 100D100Dh (offset 13,
   wrap bit set), with EV_IN_DONE for packets 2 to 4.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - as on main
     - passes, seeds 1 to 8 alone and in its run
   * - line 396 emptied (a copy outside the tree)
     - fails with every seed of 1 to 8, 13 errors each: EV_IN_DONE of
       endpoint 20 never posted after each NRDY, RING_PTR[20] 00000012h
       where 00090012h is due, ``pk_in_tready`` low for 3,000 core cycles
       so the three packets cannot be delivered and no ERDY comes, then DPs
       out of the expected order. The same copy passes
       ``test=retry,nrdy_erdy`` with seed 1.

The copy was built with the bench's own Verilator command line, from a copy
of ``rtl/`` with the one line changed; the tree was not changed.

Checks on commit d290a7a
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench (``signoff run --only lock,design,bench``)
     - 18 of 18 items, all 12 runs pass; the runs took 62 s in all (the
       tool advises 40 s). link_tx 1.000, link_rx 0.996, packer_in 0.9998,
       packer_out 0.9915 words a cycle
   * - coverage (``--only coverage``)
     - 98.465% of lines (3,335 of 3,387), 97.882% of branches (1,294 of
       1,322), as on 812f077
   * - mutants (``--only mutants``)
     - 93.3% (28 of 30) and 95% (19 of 20 in control); the three survivors
       are the rows in signoff/pending, as before

What the test leaves out
------------------------

Each ACK reaches an otherwise idle engine: no ACK answered with NRDY waits
behind a busy transaction packet queue or behind another endpoint's retry
that holds acknowledgements back at the receive engine (listed in
signoff/pending as ``bench_nrdy_ack_left_out``).
