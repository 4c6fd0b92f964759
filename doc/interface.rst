Ports and registers
===================

The engine moves isochronous and interrupt endpoint data between the video and
audio packer and the USB 3.2 Gen 2x2 link layer. IN endpoints (device to host)
take packets from the packer, hold them in per-endpoint rings and send them on
the link when the scheduler issues a burst for a host request. OUT endpoints
(host to device) take data packets from the link, check them, hold them in
their rings and hand them to the packer in bursts. This chapter gives what you
see at the ports and registers, and is enough to verify the block from. The
unit interfaces inside the block are in the chapter Unit interfaces.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - 900 MHz core clock, west edge
   * - ``clk_link``
     - in
     -
     - 625 MHz link clock, east edge, asynchronous to clk_core
   * - ``clk_cfg``
     - in
     -
     - 100 MHz register port clock, south edge
   * - ``clk_scan``
     - in
     -
     - 100 MHz shift clock and OCC slow clock, south edge
   * - ``rst_core_n``, ``rst_link_n``, ``rst_cfg_n``
     - in
     - async
     - resets of clk_core, clk_link and clk_cfg logic, asserted low
       asynchronously, released through a synchronizer in each domain
   * - ``pk_in_tvalid``, ``pk_in_tready``
     - in, out
     - core
     - AXI4-Stream handshake, packer to engine
   * - ``pk_in_tdata[63:0]``, ``pk_in_tkeep[7:0]``, ``pk_in_tlast``,
       ``pk_in_tdest[4:0]``
     - in
     - core
     - data, byte lanes, end of packet, IN endpoint index
   * - ``pk_out_tvalid``, ``pk_out_tready``
     - out, in
     - core
     - AXI4-Stream handshake, engine to packer
   * - ``pk_out_tdata[63:0]``, ``pk_out_tkeep[7:0]``, ``pk_out_tlast``,
       ``pk_out_tdest[4:0]``
     - out
     - core
     - data, byte lanes, end of packet, OUT endpoint index
   * - ``lnk_tx_valid``, ``lnk_tx_ready``
     - out, in
     - link
     - link transmit handshake
   * - ``lnk_tx_data[31:0]``, ``lnk_tx_sop``, ``lnk_tx_eop``, ``lnk_tx_bad``
     - out
     - link
     - one 32-bit word, first word, last word, packet ended bad
   * - ``lnk_rx_valid``, ``lnk_rx_ready``
     - in, out
     - link
     - link receive handshake
   * - ``lnk_rx_data[31:0]``, ``lnk_rx_sop``, ``lnk_rx_eop``, ``lnk_rx_bad``
     - in
     - link
     - one 32-bit word, first word, last word, packet ended bad
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - cfg
     - four-phase register handshake
   * - ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - cfg
     - access type, byte address, write data, held from the rise of
       ``cfg_req`` until ``cfg_ack`` rises
   * - ``cfg_rdata[31:0]``
     - out
     - cfg
     - read data, valid while ``cfg_ack`` is high, 0 for a write
   * - ``cfg_irq``
     - out
     - cfg
     - interrupt, active high level
   * - ``scan_mode``, ``scan_en``
     - in
     - scan
     - test mode and shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan
     - 16 scan chains

A transfer takes place on a rising edge where valid and ready are both high.
An output valid or ready is never high while the logic behind it is in
reset, so no port accepts a transfer while its domain is in reset.

The register handshake is four-phase: ``cfg_req`` rises, ``cfg_ack`` rises
with the result, ``cfg_req`` falls, ``cfg_ack`` falls. Raise ``cfg_req`` again
only after ``cfg_ack`` has fallen. Outside resets every access is performed
exactly once, in the order of the requests.

Endpoints
---------

The engine serves 32 endpoints. The endpoint index is ``{D, number}``, where D
is 1 for IN and 0 for OUT and ``number`` is the USB endpoint number, so index
17 is endpoint 1 IN and index 1 is endpoint 1 OUT. Endpoint number 0 is the
default control pipe, which the engine does not serve: keep indices 0 and 16
disabled. Each endpoint has a static context (EP_CFG), a ring in the
4,096-word ring memory, and protocol state. The scheduler serves an endpoint
only through an enabled slot that names it (SLOT_CFG).

A ring holds, for each packet, a descriptor word and ``ceil(length / 8)``
payload words. A packet needs ``1 + ceil(length / 8)`` words of ring space.

Packer interface
----------------

Packets from the packer (``pk_in``) go to IN endpoints. ``pk_in_tdest`` of a
packet's first beat selects the endpoint. Hold it for the whole packet, as
AXI4-Stream requires: the engine uses only the first beat's value. Every beat
but the last carries eight bytes, whatever its ``pk_in_tkeep``. On the last
beat (``pk_in_tlast``) ``pk_in_tkeep`` is contiguous from lane 0
(``pk_in_tdata[7:0]``), and the number of ones gives that beat's bytes. A last
beat with ``pk_in_tkeep`` 0 adds no byte, so a single such beat is a
zero-length packet.

The engine takes one beat a cycle while the endpoint's ring has space. A packet
is written into the ring as its beats arrive and becomes visible to the
scheduler only when its last beat and its descriptor have been written. When
the ring lacks space for the next word, the engine stops taking beats within
four beats, and ``pk_in_tready`` stays low until space is released, which holds
every endpoint, as AXI4-Stream requires. Because ``pk_in_tready`` is
registered, up to four beats behind the one that lacks space have already been
taken. They wait, in order, behind it, so a packet to another endpoint among
them becomes visible only after the waiting beat has its space. Ring space
of an IN endpoint is released when an isochronous packet has been sent, or
when the host acknowledges an interrupt packet.

.. list-table:: Packets that the engine does not store as they are
   :header-rows: 1

   * - case
     - outcome
   * - ``pk_in_tdest`` names a disabled endpoint or an OUT endpoint
     - the packet is accepted at one beat a cycle and discarded. One
       EV_DROPPED with reason 3 (direction) for an OUT endpoint, enabled or
       not, and 2 (disabled) for a disabled IN endpoint, is stored when
       the engine processes its last beat, which can be later than the beat's
       transfer at the port while earlier beats wait for ring space.
   * - the packet is longer than the endpoint's maximum packet size
     - the bytes beyond it are accepted and discarded. The stored packet
       holds the first maximum-packet-size bytes, and one EV_TRUNCATED is
       stored when the engine processes its last beat.

Packets to the packer (``pk_out``) come from OUT endpoints, in bursts that the
scheduler issues. ``pk_out_tdest`` gives the endpoint index, ``pk_out_tlast``
marks each packet's last beat, and ``pk_out_tkeep`` is all ones except on the
last beat, where it is contiguous from lane 0. Lanes beyond the packet's length
carry 0. A zero-length packet is one beat with ``pk_out_tkeep`` 0,
``pk_out_tdata`` 0 and ``pk_out_tlast`` high. Each endpoint's packets leave in
the order in which they were kept. ``pk_out_tvalid`` and the data are held
until ``pk_out_tready``. The engine gives one beat a cycle while the packer is
ready. An OUT packet's ring space is released once its last beat is in the
engine's output buffer, which holds ten beats.

Link interface
--------------

Each direction carries packets as 32-bit words, one a link cycle at most. The
first word of a packet has ``sop`` and the last has ``eop``. A packet whose
last word also has ``bad`` is nullified: the receiver discards all of it.
``bad`` counts only on a word with ``eop``, except that an ITP with ``bad`` on
any word is not taken. Valid may drop inside a packet.

``lnk_tx_ready`` low holds the word on ``lnk_tx_data`` without loss. The engine
sets ``lnk_tx_bad`` only on the end word with which it closes a packet cut by
a reset (see Resets). That word has ``eop`` and ``bad`` and data 0.

``lnk_rx_ready`` is low while the receive side is in reset or flushing, and
while the RX FIFO has fewer than eight free entries. A word offered while it is
low is not taken, and the link layer holds it as for any valid and ready
handshake. No word taken at ``lnk_rx`` is lost for lack of space.

The receive side takes one word every link cycle inside a packet.
``lnk_rx_ready`` stays high in sustained traffic when two conditions hold:

- After every data packet the link layer leaves at least one link cycle
  without a word before the next ``sop``. The receive side spends three core
  cycles on each data packet beyond its words, so a zero-length packet (five
  words) takes eight core cycles, 8.9 ns against 8.0 ns at the full word rate.
  The framing that the bus carries around every data payload always leaves
  the gap.
- At most five packets that need an answer (PING, interrupt OUT data, an ACK
  answered with NRDY) arrive while the engine sends one data packet. The
  engine holds five answers (one in the receive engine, four in the
  transaction packet queue), and an answer waits for the end of a data packet
  of up to 1,024 bytes (261 link words).

Packet formats
--------------

A header packet is four words, DW0 to DW3, with the byte of bits [7:0] first
on the wire. A data packet is a data packet header (four words) followed, in
the same framed packet, by ``ceil(Data Length / 4)`` payload words and one
CRC-32 word. Payload byte ``i`` is in payload word ``i / 4``, lane ``i % 4``,
and unused lanes of the last payload word are 0 when sent and ignored when
received. A zero-length data packet is the header and the CRC-32 word.

.. list-table:: Header fields, after the Universal Serial Bus 3.2 Specification, Section 8.5 (transaction packets), Section 8.6 (data packet header) and Section 8.7 (isochronous timestamp packet)
   :header-rows: 1

   * - word
     - bits
     - TP
     - DPH
     - ITP
   * - DW0
     - [4:0]
     - Type 00100b
     - Type 01000b
     - Type 01100b
   * - DW0
     - [24:5]
     - Route String
     - Route String
     - [18:5] Bus Interval Counter, [31:19] Delta
   * - DW0
     - [31:25]
     - Device Address
     - Device Address
     -
   * - DW1
     - [3:0]
     - SubType
     - [4:0] Sequence Number
     - not used
   * - DW1
     - [6]
     - Rty (ACK only)
     - EOB/LPF
     - not used
   * - DW1
     - [7]
     - D
     - D
     - not used
   * - DW1
     - [11:8]
     - Endpoint Number
     - Endpoint Number
     - not used
   * - DW1
     - [15]
     - HE
     - Setup
     - not used
   * - DW1
     - [20:16]
     - NumP
     - [31:16] Data Length
     - not used
   * - DW1
     - [25:21]
     - Sequence Number
     -
     - not used
   * - DW2
     - [15:0]
     - Stream ID
     - Stream ID
     - not used
   * - DW2
     - [27]
     - PP
     - PP
     - not used
   * - DW3
     - [15:0]
     - CRC-16
     - CRC-16
     - CRC-16
   * - DW3
     - [31:16]
     - link control word
     - link control word
     - link control word

SubType values: ACK 1, NRDY 2, ERDY 3, PING 7, PING_RESPONSE 8. The engine
puts its own device address (CTRL) in every TP and DPH that it sends, fills
the fields in the table below, and sends every other field as 0, among them
Route String, Stream ID, PP, HE, Setup and the link control word. On receive
it reads the Device Address, which must match, and the fields that the
protocol below uses, and ignores the rest.

.. list-table:: Fields of the packets that the engine sends
   :header-rows: 1

   * - packet
     - D, Endpoint Number
     - Sequence Number
     - NumP
     - Rty
     - other
   * - DPH
     - 1, the IN endpoint
     - of the packet
     -
     -
     - Data Length, EOB/LPF (see Scheduler)
   * - ACK (interrupt OUT)
     - 0, the OUT endpoint
     - next expected
     - 1, or 0 when the ring has no room for another packet of the maximum
       size
     - 1 after a bad CRC-32 or an unexpected sequence number, else 0
     -
   * - NRDY
     - of the packet answered
     - 0
     - 0
     - 0
     -
   * - ERDY
     - of the marked endpoint
     - 0
     - 1
     - 0
     -
   * - PING_RESPONSE
     - of the PING
     - 0
     - 0
     - 0
     -

CRC definitions
~~~~~~~~~~~~~~~

Both CRCs are those of the Universal Serial Bus 3.2 Specification, Section
7.2.1.1 (header packet CRC-16) and Section 7.2.1.2 (data payload CRC-32), in
the link layer's definitions. Each byte enters the CRC from bit 0, bytes in
wire order, and the shift register is kept in reflected form (its bit 0 holds
the coefficient of the highest power).

.. list-table::
   :header-rows: 1

   * - figure
     - header CRC-16
     - payload CRC-32
   * - covers
     - DW0 to DW2 (12 bytes)
     - the Data Length bytes of the payload
   * - polynomial
     - x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`3` + x + 1, 100Bh
       (D008h reflected)
     - 04C11DB7h (EDB88320h reflected)
   * - seed
     - FFFFh
     - FFFFFFFFh
   * - result
     - register inverted, into DW3[15:0] (DW3 bit 0 is sent first and is the
       inverted coefficient of x\ :sup:`15`)
     - register inverted, as the whole CRC-32 word (lane 0 first)
   * - residual, register after the covered bytes and the CRC bytes, not
       inverted
     - 556Fh reflected (F6AAh in polynomial order)
     - DEBB20E3h reflected (C704DD7Bh in polynomial order)
   * - check, over the ASCII bytes ``123456789``
     - 0A3Dh
     - CBF43926h
   * - zero bytes
     -
     - 00000000h

The receiver compares DW3[15:0] and the CRC-32 word with the inverted
register, which is equivalent to the residual check. The link control word in
DW3[31:16] is outside the CRC-16 and is ignored. The figures agree with the
functions ``crc16_word`` and ``crc32_word`` of the package ``usb_ep_pkg``.

Receive checks
--------------

The receive side checks every packet in the order below and takes the first
outcome that applies. Checks 1 to 19 are decided on the header, so the payload
of a packet refused there is not checked. No check of this table sends an
answer, except where it says so.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - order
     - condition
     - outcome
   * - 1
     - a word without ``sop`` outside a packet
     - EV_DROPPED, reason 5, endpoint 0, once. Words are dropped up to the
       next ``sop``.
   * - 2
     - ``sop`` on DW1 to DW3, or ``eop`` on DW0 to DW2
     - EV_DROPPED, reason 5 (endpoint field from DW1 once DW1 has arrived,
       else 0). A new ``sop`` starts a new packet.
   * - 3
     - ``eop`` with ``bad`` on DW3
     - EV_DROPPED, reason 5
   * - 4
     - CRC-16 mismatch
     - EV_HDR_CRC, endpoint field 0. The rest of the packet is dropped.
   * - 5
     - Type ITP
     - no event. The ITP receiver takes it (see ITP and bus interval).
   * - 6
     - Type neither TP nor DP
     - EV_DROPPED, reason 6
   * - 7
     - Device Address differs from CTRL
     - EV_DROPPED, reason 1
   * - 8
     - TP longer than four words
     - EV_DROPPED, reason 5
   * - 9
     - TP with a SubType other than ACK or PING
     - EV_DROPPED, reason 6
   * - 10
     - ACK TP with D=0 (OUT endpoint)
     - EV_DROPPED, reason 3
   * - 11
     - ACK or PING to a disabled endpoint
     - EV_DROPPED, reason 2
   * - 12
     - ACK TP to an enabled IN endpoint
     - see Protocol. An ACK for an endpoint that no enabled slot serves
       gives EV_DROPPED, reason 7, unless it is an interrupt ACK with NumP 0
       or one answered with NRDY.
   * - 13
     - PING TP to an enabled endpoint
     - PING_RESPONSE
   * - 14
     - DPH with ``eop`` on DW3
     - EV_DROPPED, reason 5
   * - 15
     - DP with D=1
     - EV_DROPPED, reason 3
   * - 16
     - DP to a disabled endpoint
     - EV_DROPPED, reason 2
   * - 17
     - Data Length above the maximum packet size (or above 1,024)
     - EV_DROPPED, reason 4
   * - 18
     - interrupt OUT, Sequence Number differs from the expected one
     - refused: EV_SEQ_ERROR and ACK with Rty=1 at the packet's end
   * - 19
     - the packet does not fit in the ring
     - refused: EV_RING_FULL at the packet's end, and NRDY for an interrupt
       endpoint
   * - 20
     - ``sop`` or ``eop`` before the CRC-32 word, or a CRC-32 word without
       ``eop``
     - EV_DROPPED, reason 5, no answer. After a CRC-32 word without ``eop``
       the packet's remaining words are dropped up to its ``eop`` or the next
       ``sop``.
   * - 21
     - ``eop`` with ``bad`` on the CRC-32 word, or on the last word of a
       refused packet
     - EV_DROPPED, reason 5, no answer
   * - 22
     - CRC-32 mismatch
     - EV_DATA_CRC, and ACK with Rty=1 for an interrupt endpoint
   * - 23
     - none of the above
     - kept (see Protocol)

A refused packet (18, 19) is answered at its last word. If a ``sop`` arrives
first, the refused packet gets EV_DROPPED with reason 5 and no answer. Outcomes
18, 19 and 22 count as discarded in EP_STAT, and 23 as kept. The other
outcomes are not counted. A refused packet that ends bad or is cut by a
``sop`` is not counted.

Protocol
--------

Isochronous IN
   The host's ACK TP with D=1 is a request for NumP packets from Sequence
   Number. It replaces any earlier request of the endpoint: the next packet of
   a burst issued after it carries the request's Sequence Number, and packets
   of bursts already issued keep their numbers: those in the transmit FIFO,
   the executing burst and the waiting one. The engine sends up to NumP data
   packets in this service interval, in bursts of at most MaxBurst+1 packets
   and at most Mult+1 bursts. A
   packet's ring space is released once its last word is in the transmit FIFO:
   there is no handshake, no record and no retry. The last packet that the
   endpoint sends in a service interval carries the last-packet flag (EOB/LPF).
   A request that finds no complete packet is answered with one zero-length
   data packet with the flag (EV_ZLP_SENT). Rty and the ACK's acknowledgement
   meaning are ignored.

Interrupt IN
   The host's ACK TP with D=1 acknowledges every packet before its Sequence
   Number and requests NumP packets from it. Acknowledged packets free their
   sent-header records and ring space, and one EV_IN_DONE reports them (when
   the context enables events). An ACK whose Sequence Number is neither a held
   packet nor the next one to be sent is ignored as a whole, with no NRDY and
   no request (EV_ACK_ERROR). An ACK with NumP 0 only acknowledges. When NumP
   exceeds the unacknowledged packets held from the Sequence Number, Rty is 0
   and the ring holds no complete packet that has not been sent, the engine
   answers NRDY and marks the endpoint. The condition is taken when the
   receive engine processes the ACK, after the RX FIFO, so a packet that
   completes before then prevents the NRDY. An ACK whose NumP the held packets
   already fill gets no NRDY, and nothing new is sent for it. The NRDY closes the
   host's window: no data packet of the endpoint is sent until the host's next
   ACK, even if NumP was left from an earlier request. While the mark is set
   and the ring holds such a packet (a held packet rewound for a retry
   counts), the engine sends ERDY and clears the mark.
   The mark is set when the NRDY is sent, so ERDY always follows it.

   Each interrupt IN endpoint holds at most eight unacknowledged packets. It
   sends one burst a service interval, of at most MaxBurst+1 packets, never
   beyond the host's window of NumP packets from the Sequence Number of its
   last ACK. The last packet of every burst carries EOB.

Interrupt IN retry
   An ACK TP with Rty=1 acknowledges the packets before its Sequence Number as
   above and asks for a retry from it. The engine resends the held packets from
   that Sequence Number with their original sequence numbers and lengths, at
   most NumP of them and never beyond the window, in bursts of at most
   MaxBurst+1 packets, reusing their records (EV_RETRY). No new packet of the
   endpoint is sent before the held ones. The retry is served outside the
   service interval's burst count and the free-record test, as soon as the
   scheduler picks the slot. Held packets beyond the window are sent when a
   later ACK opens the window. A retry whose Sequence Number is the next packet
   to be sent holds nothing to resend, and sets the window as an ACK with Rty
   0 does, without an NRDY. The retry waits until the transmit engine holds no
   packet of the endpoint and at least eight core cycles after the ACK, so a
   burst of the endpoint that is being sent when the ACK arrives is finished
   first.

Isochronous OUT
   A data packet with D=0 is written to the endpoint's ring when the ring has
   room for it, and kept only when its CRC-32 is good (EV_OUT_DONE when the
   context enables events). The Sequence Number is not checked. A packet with
   a bad CRC-32 is discarded (EV_DATA_CRC), and one that does not fit is
   discarded (EV_RING_FULL). There is no handshake.

Interrupt OUT
   A data packet with the expected sequence number that fits and has a good
   CRC-32 is kept, the expected number advances, and the engine answers ACK
   with Rty=0, the new expected number and NumP 1 (0 when the ring then has no
   room for another packet of the maximum size, which marks the endpoint). A
   packet with a bad CRC-32 or an unexpected sequence number is discarded and
   answered with ACK, Rty=1 and the expected number (EV_DATA_CRC or
   EV_SEQ_ERROR). A packet that does not fit is discarded and answered with
   NRDY, which marks the endpoint (EV_RING_FULL). The sequence check comes
   before the space check. While the mark is set and the ring has room for a
   packet of the maximum size, the engine sends ERDY and clears the mark.

PING
   A PING TP to an enabled endpoint is answered with PING_RESPONSE carrying
   the PING's D and Endpoint Number.

Sequence numbers count modulo 32. An OUT packet fits when the ring's free
words are at least ``1 + ceil(Data Length / 8)``.

Transmit order
~~~~~~~~~~~~~~

The transmit side sends whole packets, one word a link cycle while
``lnk_tx_ready`` is high. Between packets it chooses, in this order:

#. transaction packets that answer received packets (ACK, NRDY,
   PING_RESPONSE), in the order of the packets that they answer
#. ERDY, for the marked endpoint with the lowest index whose condition holds
#. the next data packet of the burst being sent, once its first payload word
   has been read from the ring

A transaction packet never goes inside a data packet, so an answer can wait
for one data packet of up to 1,024 bytes. Data packets of one burst leave in
ring order, and bursts in the order in which the scheduler issued them.

Scheduler
---------

The scheduler holds ``SLOTS`` slots, a parameter of ``usb_ep_engine``. An
enabled slot names one endpoint and its service interval (2\ :sup:`exp` bus
intervals), MaxBurst and Mult. It issues at most one burst every three core
cycles, to the transmit engine (IN) or to the packer egress (OUT).

Slots and endpoints
   The lowest-numbered enabled slot that names an endpoint serves it. Other
   enabled slots that name the same endpoint are never eligible, and their
   SLOT_STAT shows 0 in every field but the bursts left.

Service intervals
   A new bus interval starts when a good ITP brings a bus interval number that
   differs from the last one that clk_core took (0 after ``rst_core_n``). A
   slot's service interval boundary is passed when the new number crosses a
   multiple of 2\ :sup:`exp`, that is, when the highest bit in which old and
   new numbers differ is bit ``exp`` or above. An ITP that repeats the number
   starts nothing, and a jump or a wrap from 16,383 to 0 passes the boundary of
   every slot whose ``exp`` is at most the highest changed bit. At the boundary
   the slot's burst count is reloaded to Mult+1 for an isochronous endpoint
   (Mult 3 is taken as 2) and to 1 for an interrupt endpoint, and what is left
   of an isochronous IN request is cleared. The slot's deadline is the start of
   its next service interval (the next multiple of 2\ :sup:`exp` above the
   current number).

Eligibility
   Reserved packets are packets that the scheduler has issued and the engine
   has not yet finished. A slot is eligible when it serves its endpoint, the
   endpoint is enabled, the slot's engine can take a burst (each engine
   executes one burst and holds at most one waiting), and:

   .. list-table::
      :header-rows: 1

      * - endpoint
        - further condition
      * - OUT (isochronous and interrupt)
        - a burst left, and more complete packets in the ring than are
          reserved
      * - isochronous IN
        - a burst left, and a request with NumP left in this service
          interval. With no unreserved packet the burst is the zero-length
          answer.
      * - interrupt IN
        - a burst left, NumP left in the host's window, more complete
          unsent packets than are reserved, and more free records than are
          reserved, with no retry being prepared or held packets left to
          resend
      * - interrupt IN, retry
        - held packets left to resend after a rewind and NumP left in the
          window, whatever the burst count and records

   Of the eligible slots the scheduler issues the one with the earliest
   deadline, the lowest slot number first among equals. A slot that has just
   been issued sits out the next pick, three core cycles later, whether or
   not that pick issues a burst.

Burst size and flags
   A burst takes the smallest of MaxBurst+1, the NumP left (IN), the complete
   packets that are not reserved, and the free records that are not reserved
   (interrupt IN). A retry burst takes the held packets left to resend, capped
   by the NumP left and MaxBurst+1, and writes no records. The last packet of
   an isochronous IN burst carries LPF when the burst uses up the request, when
   it takes every complete packet that was not reserved (whatever its length),
   or when it is the service interval's last burst. After a burst with LPF the
   rest of the request is cleared. The last packet of every interrupt IN burst
   carries EOB.

NumP and the window
   An isochronous request sets the next sequence number and the NumP left.
   An interrupt request whose Sequence Number lies between the oldest
   unacknowledged packet and the next packet to be issued sets the window:
   NumP left becomes NumP less the packets already issued from that Sequence
   Number. The scheduler ignores an interrupt request outside that range. A
   rewind sets the next sequence number back to the retry's Sequence Number,
   and the NumP left to what the window allows from it.

SLOT_CFG write
   The write takes effect at the end of the pick in progress, within three
   core cycles, and the serving slot of the endpoints named before and after
   it is settled two cycles later. It reloads the slot's burst count from the
   endpoint's type as EP_CFG gives it at that moment, so write EP_CFG first.
   The slot keeps that type until it is written again.
   It clears the slot's isochronous request. When it names an IN endpoint, it
   clears that endpoint's NumP left, window, pending retry and next sequence
   number (to 0). A pick of the slot already in its three-cycle loop is still
   issued with the old configuration.

Service interval exponents 14 and 15 never see a boundary. Do not use them.

ITP and bus interval
--------------------

A good ITP is four words with ``sop`` on the first, ``eop`` on the fourth,
``bad`` on none, Type ITP and a matching CRC-16. Its device address is not
checked. The ITP receiver watches every word taken at ``lnk_rx``, ahead of the
RX FIFO.

The bus interval counter in clk_link (``number_q`` of ``itp_rx``) takes the
ITP's Bus Interval Counter on the second clk_link edge after the edge that
takes its last word at ``lnk_rx``. Counted from the link cycle in which the
last word is presented, that is a constant three link cycles, within the six
that the requirements allow. The new number then crosses to clk_core through
a three-stage synchronizer and two registers, where it starts the service
intervals and updates INTERVAL and ITP_DELTA.

The interval length is the number of link cycles between the updates of two
consecutive good ITPs, saturating at 65,535. The first good ITP after a reset
of clk_link gives length 0. An ITP with a bad CRC-16 is ignored (EV_HDR_CRC
from the receive checks). A reset of either domain alone never starts a bus
interval.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. Unlisted addresses, and
addresses whose bits [1:0] are not 0, read 0 and ignore writes. Reserved bits
read 0. Writes to read-only registers are ignored and have no side effect.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - address
     - name
     - access
     - bits
   * - 000h
     - ID
     - RO
     - 5553_0001h
   * - 004h
     - CTRL
     - RW
     - [6:0] device address
   * - 008h
     - STATUS
     - RO
     - [7:0] events held, [8] an event was lost
   * - 00Ch
     - IRQ_ENABLE
     - RW
     - [0] events held, [1] event lost
   * - 010h
     - IRQ_STATUS
     - RO, W1C
     - [0] events held (not cleared by a write), [1] event lost (write 1 to
       clear)
   * - 014h
     - EVENT_LO
     - RO
     - reading pops the oldest event and returns its bits [31:0], or 0 when
       there is none
   * - 018h
     - EVENT_HI
     - RO
     - bits [63:32] of the event that the last EVENT_LO read popped, 0 when
       that read found none
   * - 01Ch
     - INTERVAL
     - RO
     - [13:0] bus interval number, [31:16] interval length in link cycles
   * - 020h
     - ITP_DELTA
     - RO
     - [12:0] Delta of the last good ITP
   * - 100h + 8e
     - EP_CFG_LO[e]
     - RW
     - static context bits [31:0] of endpoint e
   * - 104h + 8e
     - EP_CFG_HI[e]
     - RW
     - static context bits [45:32] in [13:0]
   * - 200h + 4e
     - EP_STAT[e]
     - RW
     - protocol state and counters of endpoint e
   * - 280h + 4e
     - RING_PTR[e]
     - RO
     - [12:0] write pointer, [28:16] release pointer of endpoint e
   * - 300h + 4s
     - SLOT_CFG[s]
     - RW
     - slot s, s below SLOTS. Higher s read 0 and ignore writes.
   * - 380h + 4s
     - SLOT_STAT[s]
     - RO
     - [4:0] NumP left, [9:5] packets reserved, [11:10] bursts left,
       [12] retry pending, [17:13] next sequence number

``cfg_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. It follows the
register state about two core cycles and two clk_cfg cycles later.

.. list-table:: Static context (EP_CFG)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - enable
   * - [1]
     - type: 0 isochronous, 1 interrupt
   * - [12:2]
     - maximum packet size in bytes, 1 to 1,024
   * - [20:13]
     - ring base in units of 16 words
   * - [28:21]
     - ring size in units of 16 words, less one
   * - [29]
     - post completion events (EV_IN_DONE, EV_OUT_DONE)
   * - [45:30]
     - reserved, write 0

A ring must hold at least two packets of the maximum size with their
descriptors, must end at or below word 4,096 (base plus size), and must not
overlap the ring of another enabled endpoint. A write of EP_CFG_LO with enable
0 empties the ring and discards the endpoint's packets, including the
unacknowledged packets of an interrupt IN endpoint, whose records become free.
It also discards a packet of the endpoint that is in progress at the write.
One arriving at ``pk_in`` gets EV_DROPPED with reason 2. A good packet
arriving at ``lnk_rx`` is not kept and posts no event, and one waiting to
leave is dropped without an event. A packet whose words have started into the
transmit FIFO towards ``lnk_tx``, or into the output buffer towards
``pk_out``, ends whole without an event. While the transmit side or the
egress still reads such a packet, the emptied ring keeps its pointers, so
RING_PTR still shows the discarded words and none of them is free. Packets
written after the next enable follow them, and the packet's end releases
them. The write with enable 0 must keep the ring's base and size.

While the enable is 0, a write of EP_CFG_LO with either enable starts the
ring empty at offset 0, so a new base or size takes effect with empty
pointers. The exception is a ring whose packet still ends whole, written
with the same base and size, which keeps its pointers as above. A write that
gives such a ring another base or size starts it empty at once, and the
packet's end then releases nothing in the new ring. Until that packet has
left, the new ring must not overlap the old one. A write of EP_CFG_LO while
the enable is 1 keeps the ring's pointers, so change the base and size only
after a write with enable 0.

.. list-table:: Protocol state (EP_STAT)
   :header-rows: 1

   * - bits
     - read
     - write
   * - [4:0]
     - expected sequence number (OUT), the last kept packet's number plus
       one
     - sets the expected sequence number
   * - [5]
     - mark: the endpoint was answered with NRDY (or ACK NumP 0) and waits
       for ERDY
     - ignored
   * - [19:8]
     - packets kept, modulo 4,096
     - cleared
   * - [31:20]
     - packets discarded (CRC-32, sequence or space), modulo 4,096
     - cleared

An IN endpoint uses only the mark. Its counters read 0, and [4:0] reads the
value last written.

.. list-table:: Slot configuration (SLOT_CFG)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - enable
   * - [5:1]
     - endpoint index
   * - [9:6]
     - service interval exponent, 0 to 13
   * - [13:10]
     - MaxBurst, 0 to 15 (bursts of MaxBurst+1 packets)
   * - [15:14]
     - Mult, 0 to 2, isochronous only (3 acts as 2)

RING_PTR gives ring offsets, not word addresses. Bits [11:0] of each pointer
are the offset from the ring base and bit 12 toggles at each wrap, so the ring
is empty when both pointers are equal and full when they differ only in bit
12. The release pointer of an OUT ring moves as packets leave for the packer.
For an isochronous IN ring it moves as packets are sent, and for an interrupt
IN ring as they are acknowledged. SLOT_STAT [4:0] of an isochronous IN slot
shows NumP only while the request is live in this service interval. A
request that waits for the next boundary is live until it.

Events
------

An event is 64 bits: [7:0] code, [12:8] endpoint index, [31:16] information,
[45:32] the bus interval number in clk_core when the event was stored, and 0
elsewhere. The queue holds 128 events. When it is full, a new event is lost and
STATUS[8] is set.

.. list-table::
   :header-rows: 1

   * - code
     - event
     - information [31:16]
   * - 01h
     - EV_OUT_DONE: an OUT packet was kept (when events are enabled)
     - [26:16] length, [31:27] sequence number
   * - 02h
     - EV_IN_DONE: IN packets are done (when events are enabled).
       Isochronous: one event for each packet sent. Interrupt: one event for
       each ACK that acknowledges packets.
     - [20:16] sequence number of the last, [24:21] packets
   * - 03h
     - EV_ZLP_SENT: a zero-length answer was sent (always posted)
     - [20:16] sequence number
   * - 04h
     - EV_HDR_CRC (endpoint field 0)
     -
   * - 05h
     - EV_DATA_CRC
     - [20:16] received sequence number
   * - 06h
     - EV_DROPPED
     - [19:16] reason: 1 address, 2 disabled, 3 direction, 4 oversize,
       5 framing, 6 type, 7 no slot serves the endpoint
   * - 07h
     - EV_RING_FULL
     - [20:16] received sequence number
   * - 08h
     - EV_RETRY: held packets were rewound for a retry
     - [20:16] first sequence number, [24:21] packets held from it
   * - 09h
     - EV_SEQ_ERROR
     - [20:16] received sequence number
   * - 0Ah
     - EV_TRUNCATED
     -
   * - 0Bh
     - EV_ACK_ERROR
     - [20:16] sequence number of the ACK

Five sources produce events: the receive checks, the transmit side, the retry
queue, the packer ingress and the scheduler (reason 7). Each source keeps its
own events in order and holds two waiting events. The queue takes one event a
core cycle from the sources in turn, so events from different sources may be
stored in an order other than that of their causes. A third event of a source
while two wait is lost and sets STATUS[8].

Resets
------

Each domain can be reset alone. A domain leaves reset on the fourth edge of
its clock after its reset pin rises, two edges for the reset synchronizer and
two for the reset copies that carry it to the units. Each two-clock FIFO and
the register crossing then complete a handshake with the other side before
they carry anything, so a port that waits for the handshake rises some link
and core cycles later, never at a fixed edge. Wait for its ready before you
count on a transfer.

The ports, the two-clock FIFOs and the crossings act on a reset as soon as
its pin falls, as the tables below give. The rest of the domain takes the
reset two edges later, and nothing that it does in between is seen at a port
or in another domain.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_core_n``
     - Resets every clk_core register and clears the protocol state (EP_STAT)
       and every static context (EP_CFG reads 0, every endpoint is
       disabled). Rings become empty, and requests, marks, records, slots,
       events and the interval registers are cleared. Both two-clock FIFOs are
       emptied through their handshake. A good ITP that has not reached
       clk_core is lost, and INTERVAL reads 0 until the next good ITP.
   * - ``rst_link_n``
     - Resets every clk_link register but the count of TX FIFO words taken
       at ``lnk_tx``, and empties both two-clock FIFOs through their
       handshake. The transmit engine discards the rest of its open packet
       and every packet that it starts while the FIFO is being emptied, and
       resumes at the next packet start after it. Data packets among them
       count as sent: an isochronous packet is lost, and its EV_IN_DONE is
       posted. An interrupt packet keeps its record and waits for the host's
       retry. A transaction packet or ERDY counts as sent only once its last
       word has been taken at ``lnk_tx``. Every other one, also one already in
       the TX FIFO or cut at ``lnk_tx``, is sent again whole when the emptying
       ends, in its first order and ahead of new ones. You therefore see a cut
       one twice, first cut and then whole, and never one that was taken whole
       before the reset. The receive engine discards its open packet. The ITP
       receiver restarts its measurement of the interval length. INTERVAL and
       ITP_DELTA keep their values, and no service interval boundary is passed
       until the next good ITP.
   * - ``rst_cfg_n``
     - Resets the clk_cfg side of the register port. An access that clk_core
       has already started completes there, and its result is dropped.

.. list-table:: Ports while a reset is asserted
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - ``rst_core_n``
     - ``rst_link_n``
     - ``rst_cfg_n``
   * - ``pk_in_tready``
     - low from the assertion
     - unaffected
     - unaffected
   * - ``pk_out_tvalid``
     - low from the assertion
     - unaffected
     - unaffected
   * - ``lnk_tx_valid``
     - The link side goes on for a few link cycles until the flush reaches
       it. A packet then open at the port is closed with one word with
       ``eop``, ``bad`` and data 0, and ``lnk_tx_valid`` stays low.
     - low from the assertion. The packet at the port is cut without an end
       word. A transaction packet or ERDY cut there comes again whole after
       the reset.
     - unaffected
   * - ``lnk_rx_ready``
     - low about four link cycles after the assertion, once the flush
       reaches the link side. Words taken before are discarded.
     - low from the assertion
     - unaffected
   * - ``cfg_ack``
     - An access not yet taken by clk_core waits, unacknowledged. One that
       clk_core took before the reset is acknowledged with read data 0. A
       write may or may not have taken effect, and no access is performed
       twice.
     - unaffected
     - low from the assertion
   * - ``cfg_irq``
     - low about two clk_cfg cycles later
     - unaffected
     - low from the first clk_cfg edge

.. list-table:: An access in the first cycle after a reset ends
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what the access sees
   * - ``rst_core_n``
     - ``pk_in_tready`` is still low and rises one core cycle later. The
       packet is then taken and, because every endpoint is disabled, dropped
       (EV_DROPPED, reason 2). A register access waits until the register
       crossing's handshake completes, and an EP_CFG or EP_STAT access up to
       32 further core cycles while the contexts and the protocol state are
       cleared. Registers read their
       reset values: ID, 0 elsewhere. ``lnk_rx_ready`` rises once the RX FIFO
       handshake completes, and a packet received then finds every endpoint
       disabled. Words taken before the first ``sop`` are dropped without an
       event. ``lnk_tx_valid`` stays low until the engine has something to
       send.
   * - ``rst_link_n``
     - ``lnk_rx_ready`` is low and rises one link cycle after the RX FIFO
       handshake completes. A word offered earlier is not taken. Words taken
       before the first ``sop`` are dropped without an event.
       ``lnk_tx_valid`` stays low until the next packet start, so the first
       word sent has ``sop``. The first good ITP sets the number, with
       interval length 0.
   * - ``rst_cfg_n``
     - A request held high through the whole reset is acknowledged with read
       data 0 once the register crossing's handshake completes, and is not
       performed. A request that was low at some clk_cfg edge during the
       reset, or rises after it, is performed once the handshake completes.
       ``cfg_irq`` shows the interrupt level two clk_cfg edges after the
       reset ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - register write to EP_CFG, and the engines on that endpoint
     - Packets that start after ``cfg_ack`` use the new value. A packet in
       progress at the write may use either, except that one in progress at
       a write with enable 0 is discarded (see Static context). The packer
       ingress decides enable and maximum packet size at a packet's first
       beat, and the receive side at the header's second word. Change the
       ring or the type of an enabled endpoint and the result is undefined:
       disable it first.
   * - register write to CTRL, and packets
     - Packets that start after ``cfg_ack`` use the new address. One in
       progress, or waiting in either two-clock FIFO, may use either.
   * - register write to SLOT_CFG, and a pick of that slot
     - A pick already in its three-cycle loop completes with the old
       configuration and is issued, and its burst is sent whole. The write
       takes effect for the next pick and reloads the slot's counters (see
       Scheduler).
   * - register access to EP_STAT, and the receive engine on that endpoint
     - The access is served between packets, so a read returns the state
       after the packet in progress, and a write is never lost or
       overwritten by that packet.
   * - register read of RING_PTR or SLOT_STAT, and the engines
     - The read returns one consistent snapshot, taken in one core cycle
       during the access.
   * - EVENT_LO read, and an event stored in the same cycle
     - The read pops the oldest event held before that cycle, or returns 0
       if there was none. The new event is counted after the pop.
   * - IRQ_STATUS write of 1 to bit 1, and an event lost in the same cycle
     - The loss wins: STATUS[8] stays set.
   * - the transmit engine, the packer streams and the receive engine on
       one bank
     - The egress read is served first, then the ingress payload, the
       transmit read, the receive write and the descriptor write. A refused
       request is repeated in the next cycle. The order is not visible at the
       ports beyond throughput: each packer stream keeps one beat a core
       cycle (at least 0.99 beats a cycle over a burst of 1,024-byte
       packets), the link transmits at one word a link cycle, and the receive
       side keeps the rate of the Link interface.
   * - ingress payload and descriptor on one bank
     - The payload is written first. The descriptor waits in its holding
       register, which costs no payload cycle.
   * - an ACK TP, and a retry that is still being prepared
     - ACK TPs are processed in arrival order. The rewind waits until the
       transmit engine holds no packet of that endpoint, while ACKs and
       packets of other endpoints are processed. The host sends no further
       ACK to that endpoint until it has received the retried packets.
       Should one arrive before the rewind, it holds the receive path until
       the rewind (at most one burst of the endpoint on the link), and
       ``lnk_rx_ready`` falls once the RX FIFO fills.
   * - a host request, and a pick of the same slot in the same cycle
     - The pick's update is applied first and the request second, so the
       request's window is the one the next pick sees.
   * - a host request that no enabled slot serves
     - EV_DROPPED with reason 7 and the request's endpoint, except for an
       interrupt ACK with NumP 0 or one answered with NRDY. The request is
       not kept. The acknowledgement part of an interrupt ACK is still
       processed.
   * - a host request that follows an ITP on the link
     - The request is applied after the service interval boundary that the
       ITP starts.
   * - a host request that precedes an ITP on the link
     - The order is free. The request can be applied before the boundary, or
       after it as a request of the new interval, because the ITP reaches the
       scheduler from the port in a fixed time while the request waits behind
       the packets in the RX FIFO and the receive engine.
   * - an isochronous request after the interval's bursts are spent
     - It waits and is cleared at the next boundary, with no answer.
   * - a packet completing while NRDY is being decided
     - ERDY follows from the held condition (mark set and a complete packet
       present), so it is sent after the NRDY, however close the two are.
   * - an ACK from the host while the endpoint is marked
     - The ACK is processed as usual. The mark is cleared only by sending
       ERDY, so ERDY is still sent once the condition holds.
   * - a reset, and an open packet
     - See Resets. No word of a packet is sent or kept after a reset of
       either side unless the packet starts after the reset.

Configuration
-------------

After ``rst_core_n`` write CTRL, then EP_CFG_HI and EP_CFG_LO of each endpoint
that you use, then the SLOT_CFG of its slot. To reconfigure or reset an
endpoint, first clear the enable of its slot and wait until SLOT_STAT shows no
packets reserved. Hold back the packer's packets to an IN endpoint, then write
EP_CFG_LO with enable 0, and write the new context and slot. A SLOT_CFG write
that names an IN endpoint restarts its sequence numbers at 0, and an EP_STAT
write sets the expected sequence number of an OUT endpoint.

Test ports
----------

``scan_mode`` is 0 in functional operation and changes only while every
domain is held in reset. With ``scan_mode`` 0 the engine needs no clk_scan
edge, and clk_scan may stop. With ``scan_mode`` 1 the reset synchronizers
and the reset copies are bypassed, so a domain leaves reset when its reset
pin rises, and its first
flop update is on the first pulse that its OCC passes after that (for
clk_core, ``pk_in_tready`` rises on that pulse). ``scan_en`` 1 shifts the 16
chains on clk_scan, and ``scan_en`` 0 lets each OCC pass its programmed one or
two pulses of its fast clock. In functional operation ``scan_out`` carries no
function. Each bit comes from the last flop of its chain, so its value is not
defined outside shift. The chains are listed in the scan chain
description.

Chain 0 holds only the OCC control registers, clocked by clk_scan, cleared
while ``scan_mode`` is 0 and held while ``scan_en`` is 0. Shift four bits,
the first shifted ending in the clk_link double bit:

.. list-table:: Chain 0, from ``scan_in[0]`` to ``scan_out[0]``
   :header-rows: 1

   * - position
     - register
     - meaning
   * - 1
     - clk_core OCC enable
     - 1: pulses are passed at capture
   * - 2
     - clk_core OCC double
     - 1: two pulses, 0: one
   * - 3
     - clk_link OCC enable
     - as for clk_core
   * - 4
     - clk_link OCC double
     - as for clk_core

When ``scan_en`` falls, each OCC moves its clock mux to the fast clock at the
next falling edge of clk_scan, raises its trigger at the following rising
edge, and passes its pulses a few fast clock edges later, once the trigger has
passed the fast clock's synchronizer.
