Unit interfaces
===============

This chapter fixes the signals between the units of ``usb_ep_engine``. Every
unit in clk_core takes ``clk`` and ``rst_n``, the output of the core reset
synchronizer. It passes ``rst_n`` through its own reset copy (``rst_pipe``, two
flops, bypassed when ``scan_mode`` is 1) and uses the copy's output as the
synchronous reset of its flops. The larger units split their flops among
several copies, each scheduler slot has one of its own, and the banks of
bank_array share the copy of bank_array. The copy also gives ``port_rst_n``,
which falls with ``rst_n`` and rises with the copy. A unit that drives a port
gates its ready or valid with ``port_rst_n`` and takes an input word only on
the handshake at the port, so that no transfer completes while the unit is in
reset. The two-clock FIFOs, the reset handshakes and the registers that
launch a level into another domain take ``port_rst_n`` of their side in the
same way. Widths come from the package ``usb_ep_pkg``. A pulse is high for
exactly one cycle. An endpoint index ``ep`` is ``{direction, endpoint number}``
with direction 1 for IN.

Ring addressing
---------------

A ring occupies ``size`` words from ``base`` in the 4,096-word ring space, both
multiples of 16 words. A ring pointer is 13 bits: a word offset below ``size``
in bits [11:0] and a wrap bit in bit 12 that toggles each time the offset
wraps to 0. The word address of offset ``o`` is ``base + o``. Bank ``addr[3:0]``
and row ``addr[11:4]`` follow from the word address. A ring is empty when the
write and release pointers are equal and full when they differ only in the
wrap bit.

A packet in a ring is a descriptor word followed by ``ceil(length / 8)``
payload words. The descriptor is written after the last payload word.

.. list-table:: Descriptor word
   :header-rows: 1

   * - bits
     - IN ring (written by pk_ingress)
     - OUT ring (written by rx_engine)
   * - [10:0]
     - length in bytes, 0 to 1,024
     - length in bytes, 0 to 1,024
   * - [11]
     - packet was truncated to the maximum packet size
     - 0
   * - [16:12]
     - 0
     - sequence number of the data packet
   * - [17]
     - 0
     - last-packet flag of the data packet header
   * - [63:18]
     - 0
     - 0

Payload byte ``i`` of a packet is in payload word ``i / 8``, byte lane
``i % 8`` (lane 0 is bits [7:0]). Unused lanes of the last word are 0.

Configuration bus
-----------------

``cfg_regs`` decodes the register port and broadcasts to the units that hold
configuration.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``cfgw_valid``, ``cfgw_addr[11:0]``, ``cfgw_data[31:0]``
     - cfg_regs
     - pulse: a register write. Each unit decodes its own addresses.
   * - ``cfgr_valid``, ``cfgr_addr[11:0]``
     - cfg_regs
     - pulse: a register read. A unit that owns the address drives its
       ``*_cfgr_data[31:0]`` from a register from the next cycle until the
       next ``cfgr_valid``. cfg_regs samples it two cycles after the pulse.
   * - ``dev_addr[6:0]``
     - cfg_regs
     - the device address from REG_CTRL.
   * - ``ep_clear``, ``ep_clear_ep[4:0]``
     - top level, from the write bus
     - pulse: a write of EP_CFG_LO with enable 0, in the cycle of
       ``cfgw_valid``. ring_ctrl empties the ring one cycle later and drops
       any update of it registered in that cycle. From the pulse on,
       pk_ingress, rx_engine, tx_engine and pk_egress raise no commit,
       completion or record write for a packet of that endpoint that started
       before it, and drop what they hold of its ring. A packet already
       in the TX FIFO or the output buffer ends whole, and ring_ctrl keeps the
       ring's pointers until its end. A later write of EP_CFG_LO while the
       enable is 0 starts the ring empty at offset 0 and cancels that release,
       unless it keeps the held ring's base and size. sched and retry_queue
       decode the same write themselves: sched clears the endpoint's reservations two cycles
       later and picks none of its bursts until its enable has fallen, and
       retry_queue discards its records.

``ring_ctrl`` keeps flop copies of the fields of every endpoint's static
context that the streaming units need in every cycle (enable, interrupt type,
maximum packet size, ring base and size, completion events), taken from the
writes to REG_EP_CFG.

Bank array
----------

``bank_array`` serves five requesters. Each request is combinational from the
requester's own flops in cycle t, and the grant is returned in the same cycle.
A requester that is not granted keeps its request. For one bank the order is
egress read, ingress payload write, tx read, rx write, descriptor write. The
packer streams come first because each moves a word every cycle, while
tx_engine reads ahead into the TX FIFO at about a third of a word a cycle.

.. list-table::
   :header-rows: 1

   * - requester
     - signals
   * - tx_engine read
     - ``txb_req``, ``txb_addr[11:0]``, ``txb_tag[7:0]``, ``txb_gnt``;
       ``txb_rvalid``, ``txb_rdata[63:0]``, ``txb_rtag[7:0]``
   * - pk_egress read
     - ``egb_req``, ``egb_addr[11:0]``, ``egb_tag[7:0]``, ``egb_gnt``;
       ``egb_rvalid``, ``egb_rdata[63:0]``, ``egb_rtag[7:0]``
   * - pk_ingress payload write
     - ``inb_req``, ``inb_addr[11:0]``, ``inb_data[63:0]``, ``inb_gnt``
   * - rx_engine write
     - ``rxb_req``, ``rxb_addr[11:0]``, ``rxb_data[63:0]``, ``rxb_gnt``
   * - pk_ingress descriptor write
     - ``dsb_req``, ``dsb_addr[11:0]``, ``dsb_data[63:0]``, ``dsb_gnt``

A read granted in cycle t returns its data and tag with ``*_rvalid`` in cycle
t+4: the bank's interface flops at edge t+1, the macro at edge t+2, the first
4:1 select register at edge t+3 and the final 4:1 select register at edge t+4.
The reader writes its destination at edge t+5. A write granted in cycle t is
in the macro at edge t+2. A read of a word granted after the grant of its
write returns the written data.

Ring control
------------

``ring_ctrl`` holds the write, read and release pointers of the 32 rings and
the count of complete packets that no engine has read yet. It registers every
update pulse and applies it at the next edge, so an update pulse in cycle t
shows in the combinational lookups from cycle t+2 and in a requester's lookup
register from cycle t+3. pk_ingress and pk_egress therefore take the pointer
of a packet that they completed in the last three cycles from their own
registers, and tx_engine treats a packet as in flight until its completion
pulse has passed. pk_ingress, rx_engine and tx_engine name the ring of their
lookup one-hot from a flop of their own, because the select lines reach the
fields of every ring and a decode inside ring_ctrl would lengthen the lookup.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``ing_ep[4:0]``, ``ing_select[15:0]``
     - in, from pk_ingress
     - endpoint to look up, and its ring ``ing_ep[3:0]`` one-hot, both from
       pk_ingress flops
   * - ``ing_wr_ptr[12:0]``, ``ing_free[12:0]``, ``ing_base[11:0]``,
       ``ing_size[12:0]``, ``ing_enable``, ``ing_maxp[10:0]``
     - out
     - combinational lookup of ``ing_select``: write pointer, free words,
       base, size in words, enable (with ``ing_ep[4]``) and maximum packet
       size
   * - ``ing_commit``, ``ing_commit_ep[4:0]``, ``ing_commit_ptr[12:0]``
     - in, from pk_ingress
     - pulse: a packet is complete and its descriptor write is granted in
       this cycle. The write pointer moves to ``ing_commit_ptr`` and the
       packet count rises by one.
   * - ``rxr_select``, ``rxr_wr_ptr``, ``rxr_rel``, ``rxr_base``,
       ``rxr_size``
     - lookup for rx_engine
     - as for pk_ingress, for OUT rings, with the release pointer in place of
       the free words
   * - ``rx_commit``, ``rx_commit_ep``, ``rx_commit_ptr``
     - in, from rx_engine
     - pulse: a good OUT packet and its descriptor write are granted. The
       packet's ring is the one that ``rxr_select`` names in that cycle.
   * - ``txr_select``, ``txr_rd_ptr``, ``txr_base``, ``txr_size``
     - lookup for tx_engine
     - read pointer (the next packet's descriptor), base and size
   * - ``tx_pkt_done``, ``tx_pkt_ep``, ``tx_pkt_slot[4:0]``,
       ``tx_pkt_next[12:0]``, ``tx_pkt_release``
     - in, from tx_engine
     - pulse: tx_engine has put the last word of a packet into the TX FIFO
       (or discarded it during a flush). The read pointer moves to
       ``tx_pkt_next`` and the packet count falls by one. With
       ``tx_pkt_release`` (isochronous) the release pointer moves too.
   * - ``tx_open``, ``tx_open_ep``, ``tx_end``
     - in, from tx_engine
     - level: a data packet of ``tx_open_ep`` is in the streamer.
       ``tx_end`` pulses the cycle after every data packet's last word,
       sent, cancelled or dropped. An emptying of the open packet's ring
       keeps its write and release pointers, sets the count to 0 and the
       read pointer to the write pointer, and the next ``tx_end`` moves the
       release pointer there without changing the count, unless a restart
       of the ring (see ``ep_clear``) has cancelled it.
   * - ``egr_ep``, ``egr_rd_ptr``, ``egr_base``, ``egr_size``
     - lookup for pk_egress
     - as for tx_engine
   * - ``eg_pkt_done``, ``eg_pkt_ep``, ``eg_pkt_slot``, ``eg_pkt_next``
     - in, from pk_egress
     - pulse: the last word of an OUT packet is in the landing FIFO. Read
       and release pointers move to ``eg_pkt_next``, and the count falls.
   * - ``eg_open``, ``eg_open_ep``, ``eg_end``
     - in, from pk_egress
     - level: a packet of ``eg_open_ep`` is landing its payload. ``eg_end``
       pulses the cycle after every packet's last word. An emptying of that
       packet's ring keeps its pointers and sets the count to 0, and the
       next ``eg_end`` moves the release pointer to the write pointer of the
       emptying without changing the count, unless a restart has cancelled
       it. pk_egress starts no burst of the endpoint until then.
   * - ``rq_release``, ``rq_release_ep``, ``rq_release_ptr[12:0]``
     - in, from retry_queue
     - pulse: acknowledged interrupt IN packets free their ring space up to
       ``rq_release_ptr``
   * - ``rq_rewind``, ``rq_rewind_ep``, ``rq_rewind_ptr[12:0]``,
       ``rq_rewind_count[4:0]``
     - in, from retry_queue
     - pulse: a rewind moves the read pointer back to ``rq_rewind_ptr`` and
       changes the packet count by ``rq_rewind_count``, a two's complement
       value from -8 to 8
   * - ``ep_ready_pkts[32*5-1:0]``
     - out, registered
     - per endpoint, complete packets not yet read, saturating at 31
   * - ``ep_room[31:0]``
     - out, registered
     - per endpoint, the ring has room for a maximum-size packet and its
       descriptor
   * - ``ep_enable[31:0]``, ``ep_interrupt[31:0]``, ``ep_events[31:0]``
     - out, registered
     - flop copies of the static context fields
   * - ``ring_cfgr_data[31:0]``
     - out
     - REG_RING_PTR read data

Scheduler
---------

``sched #(SLOTS)`` picks bursts in a three-cycle loop and issues them.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``bi_valid``, ``bi_number[13:0]``
     - in, from itp_rx
     - pulse: a new bus interval has started in clk_core
   * - ``ep_ready_pkts``, ``ep_enable``
     - in, from ring_ctrl
     - packet counts and enables
   * - ``tx_pkt_done``, ``eg_pkt_done``
     - in
     - packet credits: the reservation of the endpoint that the engine's
       oldest unfinished burst was issued for falls by one in the same cycle
       as the ring's packet count. The scheduler keeps that endpoint for each
       of the two bursts that an engine can hold, so a SLOT_CFG write during
       a burst does not move its credits.
   * - ``hreq_valid``, ``hreq_ep[4:0]``, ``hreq_seq[4:0]``,
       ``hreq_nump[4:0]``, ``hreq_retry``
     - in, from rx_engine
     - pulse: an ACK TP from the host for an IN endpoint that is passed to
       the scheduler. A winner whose endpoint has a request between
       ``hreq_valid`` and its apply is not issued, and is picked again
       with the request's window.
   * - ``rec_free[16*4-1:0]``
     - in, from retry_queue
     - free sent-header records of each IN endpoint (index ``ep[3:0]``)
   * - ``tx_rec_wr``
     - in, from tx_engine
     - record credit: the record reservation of the transmit engine's oldest
       unfinished burst's endpoint falls by one
   * - ``rq_retry``, ``rq_retry_ep``, ``rq_retry_seq[4:0]``,
       ``rq_retry_count[3:0]``
     - in, from retry_queue
     - pulse: the ring of an interrupt IN endpoint has been rewound for a
       retry of ``rq_retry_count`` packets from ``rq_retry_seq``
   * - ``txc_valid``, ``txc_slot[4:0]``, ``txc_ep[4:0]``,
       ``txc_count[4:0]``, ``txc_seq[4:0]``, ``txc_interrupt``,
       ``txc_retry``, ``txc_last``, ``txc_zlp``
     - out, to tx_engine
     - pulse: an IN burst of ``txc_count`` packets from sequence number
       ``txc_seq``. ``txc_last`` sets the last-packet flag on the burst's last
       packet. ``txc_zlp`` sends one zero-length packet with the last-packet
       flag and reads no ring. ``txc_retry`` resends held packets without
       writing records.
   * - ``txc_credit``
     - in, from tx_engine
     - pulse: tx_engine holds one burst fewer. A burst counts from its command
       until its last packet has left the streamer, so tx_engine holds at most
       one executing and one waiting burst.
   * - ``egc_valid``, ``egc_slot``, ``egc_ep``, ``egc_count``
     - out, to pk_egress
     - pulse: an OUT burst of ``egc_count`` packets
   * - ``egc_credit``
     - in, from pk_egress
     - pulse: pk_egress's command buffer has become free
   * - ``sched_ev_valid``, ``sched_ev_data[31:0]``
     - out, to event_queue
     - EV_DROPPED with reason DROP_NO_SLOT (7) and the request's endpoint, for
       a host request that no enabled slot serves, three cycles after the
       request reaches the pick loop
   * - ``cfgw_*``, ``cfgr_*``, ``sched_cfgr_data[31:0]``
     -
     - REG_SLOT_CFG and REG_SLOT_STAT

A report on ``rq_retry`` with a count restarts the endpoint at
``rq_retry_seq``: the next sequence number is set to it, NumP left is taken
from the window of the host's last ACK, and the held packets are resent as
retry bursts (``txc_retry``) of at most the held packets left, NumP left and
MaxBurst+1. Retry bursts need no burst count or free record, and no new
packet of the endpoint is issued until the last held packet has been resent.

Retry queue
-----------

``retry_queue`` keeps eight sent-header records for each of the 16 IN
endpoints in the 128x64 macro, as a circular region per endpoint.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``tx_rec_wr``, ``tx_rec_ep``, ``tx_rec_slot``, ``tx_rec_seq``,
       ``tx_rec_ptr[12:0]``, ``tx_rec_next[12:0]``, ``tx_rec_len[10:0]``
     - in, from tx_engine
     - pulse: record of an interrupt IN packet sent for the first time
       (descriptor pointer, pointer after the packet, length)
   * - ``ack_valid``, ``ack_ep``, ``ack_seq``, ``ack_retry``
     - in, from rx_engine
     - pulse: an ACK TP from the host for an interrupt IN endpoint.
       ``ack_ep`` and ``ack_seq`` are held from the header until the next
       one.
   * - ``ack_ready``
     - out, to rx_engine
     - rx_engine may fire ``ack_valid`` in the next cycle. Low while an ACK or
       a rewind is processed, and for an ACK whose ``ack_ep`` has a retry
       waiting for its rewind.
   * - ``ack_known``, ``ack_held_after[3:0]``
     - out, to rx_engine, registered
     - ``ack_seq`` names a held packet of ``ack_ep`` or the next one to be
       sent, and the held packets from it. rx_engine answers NRDY only for
       such an ACK whose NumP exceeds the held packets.
   * - ``tx_active_mask[31:0]``
     - in, from tx_engine
     - endpoints with a command executing or waiting in tx_engine
   * - ``tx_pkt_done``, ``tx_pkt_ep``, ``tx_pkt_release``
     - in, from tx_engine
     - a completion of an interrupt IN packet without a record write is a
       resent packet
   * - ``cfgw_*``
     - in, from cfg_regs
     - an EP_CFG_LO write with enable 0 to an IN endpoint frees its records
       and abandons an ACK of it in progress
   * - ``rec_free``, ``rq_release*``, ``rq_rewind*``, ``rq_retry*``
     - out
     - as above
   * - ``rq_ev_valid``, ``rq_ev_data[31:0]``
     - out, to event_queue
     - EV_IN_DONE, EV_RETRY, EV_ACK_ERROR

An ACK with Rty=1 releases the packets before its sequence number and parks
its endpoint, and the state machine goes on with ACKs of other endpoints. A
parked endpoint is rewound once eight cycles have passed since its ACK and
tx_engine has held no packet of it for two cycles. The rewind reports all
held packets to the scheduler (``rq_retry_count``) but changes the ring's
packet count (``rq_rewind_count``) only by the held packets that have been
read again since the last rewind, less the acknowledged packets that the
ring has not read yet. An ACK that acknowledges held packets not yet resent
makes the same rewind, to the new oldest held packet and without EV_RETRY,
and the scheduler holds the endpoint until it.

Transmit engine
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``txc_*``, ``txc_credit``
     - from sched
     - burst commands
   * - ``txr_*``, ``tx_pkt_*``
     - ring_ctrl
     - read pointers and packet completion
   * - ``txb_*``
     - bank_array
     - ring reads
   * - ``txf_wr``, ``txf_entry[34:0]``, ``txf_free[6:0]``, ``txf_flush``
     - link_tx
     - TX FIFO writes. ``txf_free`` is a lower bound on free entries.
       tx_engine registers ``txf_flush`` and acts on it one cycle late.
       While the registered flush is high tx_engine writes nothing, discards
       the rest of its open packet, and resumes at the next packet start. The
       word that it writes in the first cycle of the flush is dropped by the
       FIFO, which is being emptied.
   * - ``txf_taken[7:0]``
     - link_tx
     - FIFO words taken at ``lnk_tx`` since the last flush, modulo 256, in
       clk_core three to four core cycles after the take. The count in
       clk_link has no reset: it keeps its value through a link reset and the
       handshake, and returns to 0 one link cycle after the link side's flush
       ends. tx_engine counts the words that it writes in the same way and
       holds each TP and ERDY, up to 18, from its select until
       ``txf_taken`` reaches the packet's last word. When a flush ends it
       sends every held packet again whole, in the order first sent and ahead
       of new ones, and retires nothing more until ``txf_taken`` has read 0.
   * - ``tx_rec_*``
     - retry_queue
     - sent-header records
   * - ``tpq_valid``, ``tpq_subtype[3:0]``, ``tpq_ep``, ``tpq_seq``,
       ``tpq_nump``, ``tpq_retry``, ``tpq_ready``
     - from rx_engine
     - requests for ACK, NRDY and PING_RESPONSE transaction packets. The
       request is taken when ``tpq_valid`` and ``tpq_ready`` are both high.
   * - ``ep_ready_pkts``, ``ep_room``, ``ep_interrupt``, ``ep_events``
     - ring_ctrl
     - for ERDY and events
   * - ``dev_addr``
     - cfg_regs
     - device address for every packet sent
   * - ``tx_active_mask[31:0]``
     - to retry_queue
     -
   * - ``tx_ev_valid``, ``tx_ev_data[31:0]``
     - to event_queue
     - EV_IN_DONE (isochronous), EV_ZLP_SENT

Receive engine
--------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``rxf_valid``, ``rxf_entry[34:0]``, ``rxf_rd``, ``rxf_flush``
     - link_rx
     - RX FIFO head (show-ahead) and pop. While ``rxf_flush`` is high the
       FIFO is being emptied, and rx_engine abandons any open packet.
   * - ``ctxs_rd_req``, ``ctxs_rd_ep[4:0]``, ``ctxs_rd_gnt``,
       ``ctxs_rdata[45:0]``
     - cfg_regs
     - static context read, data the cycle after the grant. No grant is
       given in the 32 cycles after reset, while cfg_regs clears the macro,
       or in the cycle of a register write to it.
   * - ``ctxst_req``, ``ctxst_write``, ``ctxst_ep``, ``ctxst_wdata[31:0]``,
       ``ctxst_done``, ``ctxst_rdata[31:0]``
     - from cfg_regs
     - register access to the protocol state macro, which rx_engine owns
   * - ``rxr_*``, ``rx_commit*``
     - ring_ctrl
     - OUT ring pointers
   * - ``rxb_*``
     - bank_array
     - OUT ring writes. The descriptor write is requested once the CRC-32
       has matched and the payload is written, with ``rx_commit`` on its
       grant. The packet's protocol state, answer and event follow in the
       cycle after the grant.
   * - ``hreq_*``, ``ack_*``, ``tpq_*``
     - to sched, retry_queue, tx_engine
     - An interrupt IN ACK answered with NRDY is also passed to sched, with
       ``hreq_nump`` 0, which closes the host's window.
   * - ``ep_ready_pkts``, ``ack_known``
     - ring_ctrl, retry_queue
     - an interrupt IN request that finds no packet is answered with NRDY,
       unless its sequence number is outside the held packets or the held
       packets already fill its NumP
   * - ``rx_ev_valid``, ``rx_ev_data[31:0]``
     - to event_queue
     -

Packer ports
------------

``pk_ingress`` drives ``ing_*``, ``inb_*``, ``dsb_*``, ``ing_commit*`` and
``in_ev_valid``, ``in_ev_data[31:0]``. ``pk_egress`` takes ``egc_*`` and
drives ``egc_credit``, ``egr_ep``, ``eg_pkt_*`` and ``egb_*``.

Event queue
-----------

``event_queue`` takes five sources (rx_engine, tx_engine, retry_queue,
pk_ingress, sched), each a pulse ``*_ev_valid`` with ``*_ev_data[31:0]`` (code
in [7:0], endpoint in [12:8], information in [31:16]). Each source has a
two-entry buffer, and one head a cycle is taken in turn and stored. It stamps
the bus interval number into bits [45:32] when the head is taken and stores
the 64-bit event in the 128x64 macro.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``ev_pop``
     - in, from cfg_regs
     - pulse: pop the oldest event
   * - ``ev_pop_done``, ``ev_pop_data[63:0]``
     - out
     - pulse with the event, or 0 when the queue was empty
   * - ``ev_count[7:0]``, ``ev_overflow``
     - out
     - events held, and a sticky flag that an event was lost
   * - ``ev_overflow_clear``
     - in
     - pulse
   * - ``bi_number[13:0]``
     - in
     - for the stamp

Link side and crossings
-----------------------

``link_tx`` and ``link_rx`` each hold a 64x64 two-clock macro with the pointer
logic of both sides and the reset handshake. A FIFO entry is
``{bad, eop, sop, data[31:0]}`` (``usb_ep_pkg::LINK_SOP`` and so on).
``itp_rx`` detects ITPs in clk_link and delivers ``bi_valid``, ``bi_number``,
``bi_length[15:0]`` and ``bi_delta[12:0]`` in clk_core. A link reset keeps
``itp_rx``'s interval toggle and held values, so every toggle change that
reaches clk_core is a good ITP. They clear only while ``core_flush`` from
``link_rx`` is high, which is the RX FIFO write side's copy of the core's
flush request, and ``link_down`` (``rxf_flush``) holds clk_core off until the
cleared toggle has arrived. ``cfg_port`` carries
register accesses into clk_core as ``acc_valid`` (pulse), ``acc_write``,
``acc_addr[11:0]``, ``acc_wdata[31:0]``, and takes back ``acc_done`` (pulse)
with ``acc_rdata[31:0]`` and the interrupt level ``irq``.
