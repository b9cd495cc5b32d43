=========================
Marquetry-WPE interface
=========================

The block ``wpe`` takes RoCEv2 RDMA WRITE packets on the packet stream and writes
their payload to host memory on the host write port. It asks the address translation
port for pages that it does not hold and reports sequence errors on the event port.
Registers, counters and indirect access to the tables are on APB. Every port is
registered next to its pin, and a group of ports is named here by its prefix. The
design and the budget of every port are given in *Marquetry-WPE specification*
(section Ports).

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0625 GHz
   * - ``host_clk``
     - in
     - 1
     - Host clock, 1.125 GHz
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     - Tester clock, 100 MHz, held low in ``func``
   * - ``rst_core_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous
   * - ``rst_host_n``
     - in
     - 1
     - Host domain reset, active low, asynchronous
   * - ``rst_apb_n``
     - in
     - 1
     - APB domain reset, active low, asynchronous

Packet stream (``core_clk``)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tdata``
     - in
     - 256
     - Packet bytes, byte 0 in bits 7:0, first byte on the wire in lane 0
   * - ``s_axis_tkeep``
     - in
     - 32
     - All ones except on the ``tlast`` beat, where it is contiguous from lane 0
   * - ``s_axis_tuser``
     - in
     - 8
     - Local QP index, sampled on beat 0
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of the packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted when high with ``tvalid``

Host write (``host_clk``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_awaddr``
     - out
     - 52
     - Physical address of the burst's first 32-byte row
   * - ``m_axi_awlen``
     - out
     - 4
     - Beats less one, at most 15
   * - ``m_axi_awvalid``
     - out
     - 1
     - Write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - Write address accepted
   * - ``m_axi_wdata``
     - out
     - 256
     - Write data
   * - ``m_axi_wstrb``
     - out
     - 32
     - Byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - Last beat of the burst
   * - ``m_axi_wvalid``
     - out
     - 1
     - Write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - Write data accepted
   * - ``m_axi_bresp``
     - in
     - 2
     - Write response
   * - ``m_axi_bvalid``
     - in
     - 1
     - Write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - Write response accepted

Address translation (``core_clk``)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``xlat_req_valid``
     - out
     - 1
     - Request valid
   * - ``xlat_req_ready``
     - in
     - 1
     - Request accepted
   * - ``xlat_req_tag``
     - out
     - 4
     - Tag, one per outstanding request
   * - ``xlat_req_vpn``
     - out
     - 45
     - Virtual page number, VA bits 56:12
   * - ``xlat_req_key``
     - out
     - 8
     - Key index, R_Key bits 7:0
   * - ``xlat_rsp_valid``
     - in
     - 1
     - Response valid
   * - ``xlat_rsp_ready``
     - out
     - 1
     - Response accepted
   * - ``xlat_rsp_tag``
     - in
     - 4
     - Tag of the request answered
   * - ``xlat_rsp_ppn``
     - in
     - 40
     - Physical page number
   * - ``xlat_rsp_fault``
     - in
     - 1
     - The page has no valid translation

Sequence-error events (``core_clk``)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``evt_valid``
     - out
     - 1
     - Event valid, held until accepted
   * - ``evt_ready``
     - in
     - 1
     - Event accepted
   * - ``evt_qp``
     - out
     - 8
     - Local QP index
   * - ``evt_psn``
     - out
     - 24
     - Expected PSN of the QP (the PSN to retransmit from)

Registers (``pclk``)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - Write when high
   * - ``apb_paddr``
     - in
     - 16
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer error, valid with ``pready``

Test control
------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 1 in ``shift`` and ``capture``
   * - ``test_scan_en``
     - in
     - 1
     - 1 in ``shift``
   * - ``test_occ_trigger``
     - in
     - 1
     - Rising edge starts a capture window, asynchronous
   * - ``test_occ_core_pulses``
     - in
     - 2
     - Capture pulses on ``core_clk``
   * - ``test_occ_host_pulses``
     - in
     - 2
     - Capture pulses on ``host_clk``
   * - ``test_scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``test_scan_out``
     - out
     - 8
     - Scan chain outputs, 0 in the RTL and stitched in the layout

Their use is given in *Marquetry-WPE test control*. In ``func`` you must hold every
``test_`` input at 0.

Packets
=======

Format
------

The stream carries each packet from the first byte of the IP header to the last byte
of the ICRC. The MAC has removed the Ethernet header and the FCS. A packet has at
least two beats.

.. list-table:: Accepted headers
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Requirement
   * - IPv4
     - Version 4, IHL 5, protocol 17, MF 0 and fragment offset 0
   * - IPv6
     - Version 6, next header 17, no extension header
   * - UDP
     - Destination port 4791
   * - BTH
     - Opcode 0x06 (WRITE First), 0x07 (Middle), 0x08 (Last), 0x09 (Last with
       Immediate), 0x0A (Only) or 0x0B (Only with Immediate). The destination QP is
       not checked, because ``tuser`` gives the QP.
   * - RETH
     - Present on 0x06, 0x0A and 0x0B
   * - ImmDt
     - Present on 0x09 and 0x0B, after the RETH. It is not passed on.

The header is 40 bytes for IPv4 and 60 for IPv6, plus 16 for a RETH and 4 for an
ImmDt. IPv4 with RETH ends in beat 1 (byte 56) and IPv6 with RETH in beat 2
(byte 76). The payload length is the IP length (IPv4 total length, or IPv6 payload
length plus 40) less the header, the BTH pad count and the 4-byte ICRC.

The ICRC is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final inversion). It is computed over 8 bytes of 0xFF followed by the
packet from the first IP byte to the last pad byte, with these fields replaced by
ones:

* IPv4: TOS (byte 1), TTL (byte 8) and header checksum (bytes 10 and 11).
* IPv6: traffic class and flow label (low 4 bits of byte 0, bytes 1 to 3) and hop
  limit (byte 7).
* UDP checksum.
* BTH byte 4 (resv8a).

The ICRC field carries the CRC least significant byte first.

Flow control
------------

``s_axis_tready`` comes from a flop and falls one cycle after its cause. It is low
during a core reset and the sweep that follows (INIT_BUSY), while CONTROL.ENABLE is 0,
and while the skid entry behind the ingress head register is full. Clearing ENABLE
stops the stream within a packet too, and the rest of the packet is taken once ENABLE
is set again.

An admission hold, or a bubble, holds beat 0 of a new packet in the head register.
Up to two beats of that packet (the head and the skid entry) can be accepted before
``s_axis_tready`` falls, so the stream stops with beat 0 or beat 1 accepted. When the
stall ends, ``s_axis_tready`` stays low one more cycle while the skid entry drains.

Beat 0 also waits until enough write records are free for the packet, which takes one
record for each 512-byte window that its payload touches. The bound comes from the IP
length in beat 0 (see *Marquetry-WPE specification*, section Write-record admission),
and once beat 0 is admitted the packet never waits for records.

Packet checks
-------------

A packet is checked in the order of the table, and the first check that fails
decides its outcome. Every drop discards the payload. The stages are those of the
header pipeline (*Marquetry-WPE specification*, section Header pipeline).

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Condition
     - Stage
     - Outcome
     - Counter
   * - Header not as above, ``tlast`` before the header's last byte, or negative
       payload length. An unknown IP version is found at beat 1, or at an earlier
       ``tlast``.
     - H
     - Dropped. No header reaches D, and no ICRC result follows. The rest of the
       packet is accepted and discarded.
     - DROP_MALFORMED
   * - Payload length above MTU
     - H
     - As above
     - DROP_MTU
   * - QP not enabled
     - D
     - Dropped, no event
     - DROP_DISABLED
   * - PSN ahead of the expected PSN (``d`` from 1 to 2\ :sup:`23` - 1)
     - D
     - Dropped, one event until the gap closes
     - DROP_SEQUENCE
   * - Middle or Last at the expected PSN with no open message
     - D
     - As for a gap
     - DROP_SEQUENCE
   * - Header of a QP that is rolled back while the header is at H, D or K
     - H to K
     - Dropped. The rollback reports the event.
     - DROP_SEQUENCE
   * - PSN behind the expected PSN (``d`` at least 2\ :sup:`23`)
     - D
     - Dropped, no event
     - DROP_DUPLICATE
   * - Key or length violation (below)
     - K
     - Dropped, no event. The context is unchanged, so the message stays open and
       the expected PSN does not advance.
     - DROP_KEY
   * - ICRC failure, including a ``tlast`` that does not match the IP length
     - commit
     - Rollback
     - ICRC_FAIL, and ROLLBACKS unless superseded
   * - Translation fault on either page
     - commit
     - Rollback
     - XLAT_FAULT, and ROLLBACKS unless superseded
   * - None
     - commit
     - Written to host memory
     - COMMITTED

Here ``d`` is (PSN - expected PSN) mod 2\ :sup:`24`. An accepted packet clears the gap
flag and advances the expected PSN by one. A sequence-error event carries the QP and
the expected PSN, and sets the gap flag. While the flag is set, further gaps are
dropped without an event.

The packet right behind a key failure of its QP is judged against the context left
by the failure. A retry with the failed packet's PSN is therefore judged normally, and
a packet with the next PSN is a gap.

Payload is stored only up to the IP length. Beats past the IP length are accepted and
discarded. The block does not check the IPv4 header checksum, the UDP length, the BTH
TVer or ``tkeep`` on beats before ``tlast``, and it takes ``tkeep`` as all ones there.

A packet without payload passes every check above, including the key bounds check
with a length of 0, and advances the expected PSN when accepted. It sends no ATU
request and writes nothing to host memory.

First and Only start a message and abandon an open one. Last and Only end it. The VA
comes from the RETH on First and Only, and otherwise from the end of the previous
packet of the message. The remaining length comes from the RETH DMA length and drops
by each payload.

.. list-table:: Key and length violations
   :header-rows: 1
   :widths: 100

   * - RETH VA bits 63:57 not zero
   * - RETH DMA length bit 31 set
   * - Payload larger than the remaining length of the message
   * - Key entry not valid, or remote write not allowed
   * - Key tag not equal to R_Key bits 31:8 (First and Only). Middle and Last use the
       key index held in the context.
   * - Not (base <= VA and VA + payload <= base + length), in 64-bit arithmetic

Rollback
--------

When an accepted packet fails its ICRC, or a translation fault answers it, its QP is
rolled back. The packet and every younger packet of its QP are dropped, and so is
every header of that QP at H, D or K when the rollback is written. The context returns
to the failed packet's PSN, VA, remaining length and message state. For a First or
Only, the VA, remaining length and key index are those of its RETH, and the
message-open flag is the one from before it. One event with the failed packet's PSN is
reported if a younger accepted packet or such a header existed, and the gap flag is
set. Otherwise no event is reported and the gap flag is cleared.
The ICRC result of a packet already dropped is ignored and not counted. A fault rolls
back the oldest failed packet of each QP, one rollback at a time.

Tables
======

QP context
----------

The context table has 256 entries of 128 bits. Bits 63:0 are held in ``u_ctx_sram0``
and bits 127:64 in ``u_ctx_sram1``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 23:0
     - Expected PSN
   * - 54:24
     - Remaining length of the open message, in bytes
   * - 62:55
     - Key index of the open message (R_Key bits 7:0)
   * - 63
     - Reserved, 0
   * - 120:64
     - Next VA (57 bits)
   * - 121
     - Enabled
   * - 122
     - Message open (First accepted, Last not yet)
   * - 123
     - Gap reported
   * - 127:124
     - Reserved, 0

Memory key
----------

The key table has 256 entries of 128 bits, indexed by R_Key bits 7:0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 23:0
     - Key tag (R_Key bits 31:8)
   * - 24
     - Valid
   * - 25
     - Remote write allowed
   * - 31:26
     - Reserved
   * - 88:32
     - Base VA (57 bits)
   * - 95:89
     - Reserved
   * - 127:96
     - Length in bytes

Base plus length must not exceed 2\ :sup:`57`. The VA check covers only bits 63:57 of
the start, and the bounds check is made in 64-bit arithmetic, so a key that reaches
past the top admits a payload whose bytes wrap to VPN 0.

Translation cache
-----------------

The cache has two ways of 256 entries of 128 bits, indexed by VPN bits 7:0. The lookup
key is the key index and the VPN. One LRU bit per set is held in flops, and a hit
makes the other way least recently used. A fill replaces an invalid way, or else the
LRU way.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 39:0
     - PPN
   * - 76:40
     - VPN bits 44:8 (tag)
   * - 84:77
     - Key index
   * - 85
     - Valid
   * - 127:86
     - Reserved

A payload that crosses a 4 KB page looks up both pages, and a miss on either page
blocks the QP.

Sequence-error events
=====================

Events wait in a queue of four, the event on the port included. ``evt_valid`` stays
high with its fields stable until ``evt_ready``. When the queue is full, a new event is
lost. The gap flag is set whether the event is queued or lost, so a lost event is not
raised again for the same expected PSN.

Host writes
===========

Each write record leaves as one burst of 32-byte beats, one beat for each row.
AWBURST, AWSIZE and AWID are not ports of the block, and the block assumes an INCR
burst, a size of 32 bytes and a single ID, so that writes complete in order. The chip
level must therefore drive AWBURST to INCR (1), AWSIZE to 5 and AWID to one fixed
value for every burst of the block. ``m_axi_awaddr`` is the physical address of the
first 32-byte row, and ``m_axi_awlen`` is the row count less one. A burst stays within
one 512-byte window and therefore within one 4 KB page. ``m_axi_wstrb`` marks the
bytes of the record, from its first byte in the first beat to its last byte in the
last beat.

AWVALID rises 2 host cycles after a commit entry is taken from the crossing. The first
W beat of a burst comes 3 host cycles after its AW handshake at the earliest. At most
four accepted AWs have W beats outstanding, so AW runs at most three bursts ahead of
the burst in W. When the port is always ready, consecutive bursts stream with no idle
W cycle, except at most one after a burst of one row when the next burst is waiting.
``m_axi_bready`` is high outside a host reset, and a BRESP other than OKAY is counted
in BRESP_ERRORS. Rows and records are returned
without waiting for BRESP, so a write error is reported only by the count.

Within a QP, bursts leave in PSN order. Bursts of different QPs may interleave in any
order.

Address translation
===================

A request is sent for each new miss, in allocation order. ``xlat_req_valid`` stays
high with its fields stable until ``xlat_req_ready``. A tag is busy from the accepted
request until its response, and at most 16 requests are outstanding. The block merges
misses on the same key index and VPN into one request, except after an invalidation
(see `Where requests meet`_).

Responses may return in any order. ``xlat_rsp_ready`` is high outside a core reset. A
fill answers every packet waiting on the tag and enters the cache. A fault answers
them as described under `Rollback`_, fills nothing, and is counted in XLAT_FAULT. A
response to a tag that is not busy, or to a tag issued before a core reset, is
discarded and counted in XLAT_STALE.

Registers
=========

The register port is APB3 without PSTRB, with a 16-bit byte address and 32-bit data.
Registers in the APB domain complete with one wait state. Registers in the core or host
domain are reached through a four-phase handshake, and ``apb_pready`` stays low until
it completes. The request is acted on 3 to 4 cycles of the domain clock after it is
raised, and the reply takes 4 ``pclk`` cycles to return. At the rated clocks an access
to a core or host register takes 5 wait states, or 6 when its setup cycle directly
follows the completion of an access to the same domain. An access to a domain in
reset completes with ``apb_pslverr`` (a write is ignored and a read returns 0). An
unmapped address, or one with bits 1:0 not zero, completes with one wait state and
``apb_pslverr``. A write to a read-only register completes without error and is
ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 11 15 8 14 10 42

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - APB
     - RO
     - 0x57504501
     - Block identifier
   * - 0x004
     - CONTROL
     - core
     - RW
     - 0
     - [0] ENABLE. While 0, ``s_axis_tready`` is low.
   * - 0x008
     - MTU
     - core
     - RW
     - 1024
     - [11:0] largest payload in bytes. A write whose 32-bit value is above 2048
       stores 2048.
   * - 0x00C
     - IDLE_TIMEOUT
     - core
     - RW
     - 64
     - [15:0] core cycles an open write may stay idle. 0 disables the time-out. The
       AW of a write closed this way comes about IDLE_TIMEOUT + 12 core cycles after
       the ``tlast`` handshake of its last packet, and never sooner than about 21.
   * - 0x010
     - STATUS
     - core
     - RO, W1C
     - 0
     - [0] INIT_BUSY (RO). [1] HOST_RESET, set by a host reset that does not overlap
       a core reset, sticky, write 1 to clear.
   * - 0x014
     - LATENCY_MAX
     - core
     - RO, clear on read
     - 0
     - [7:0] largest commit latency since the last read (below)
   * - 0x020 + 4n
     - core counter n
     - core
     - RO
     - 0
     - 32 bits, wraps
   * - 0x080 + 4n
     - host counter n
     - host
     - RO
     - 0
     - 32 bits, wraps
   * - 0x100
     - IND_CTRL
     - APB
     - RW
     - 0
     - [7:0] index, [9:8] table, [16] write. A write starts the access.
   * - 0x110 to 0x11C
     - IND_DATA0 to IND_DATA3
     - APB
     - RW
     - 0
     - Entry bits 31:0 to 127:96, written before a write and filled by a read

.. list-table:: Counters
   :header-rows: 1
   :widths: 8 22 70

   * - n
     - Name
     - Counts
   * - 0
     - RX_PACKETS
     - Headers that pass the malformed and MTU checks, including those that a rollback
       drops at H
   * - 1
     - DROP_MALFORMED
     - Malformed headers. This check comes before the MTU check.
   * - 2
     - DROP_MTU
     - Well-formed headers whose payload is above MTU
   * - 3
     - DROP_DUPLICATE
     - Duplicates
   * - 4
     - DROP_SEQUENCE
     - Gaps, Middle or Last at the expected PSN with no open message, and headers
       dropped by a rollback of their QP at H, D or K
   * - 5
     - DROP_KEY
     - Key and length violations
   * - 6
     - ICRC_FAIL
     - ICRC failures of accepted packets not yet discarded
   * - 7
     - XLAT_MISS
     - Requests accepted on ``xlat_req_``
   * - 8
     - XLAT_FAULT
     - Fault responses to busy tags
   * - 9
     - XLAT_STALE
     - Responses to tags that are not busy, including tags issued before a core reset
   * - 10
     - DROP_DISABLED
     - Packets of disabled QPs
   * - 11
     - COMMITTED
     - Packets committed
   * - 12
     - SEQ_EVENTS
     - Sequence-error events raised, lost ones included
   * - 13
     - EVENTS_LOST
     - Events lost on a full queue
   * - 14
     - HOST_DISCARD
     - Records pushed to the host and not returned when the core side sees a host
       reset. A host reset that overlaps a core reset counts nothing.
   * - 15
     - ROLLBACKS
     - Rollbacks that wrote the context. Rollbacks superseded by an APB context
       write are not counted.
   * - host 0
     - BURSTS
     - AW transfers accepted
   * - host 1
     - BEATS
     - W transfers accepted, including beats with WSTRB 0 after a host reset
   * - host 2
     - BRESP_ERRORS
     - Responses other than OKAY

LATENCY_MAX holds the largest latency of the commit entries pushed into the host
crossing since it was last read. The latency of an entry is counted in core cycles from
the ``tlast`` handshake of the packet whose commit released it, or whose own last row
closed it, to the push. Entries released by any other close (time-out, eviction,
pressure) are not measured. A value from 256 to 511 reads as 255. The count is kept
modulo 512, and a latency of 512 cycles or more reads as its remainder.

Indirect access
---------------

.. list-table:: Tables
   :header-rows: 1
   :widths: 20 80

   * - IND_CTRL[9:8]
     - Table
   * - 0
     - QP context
   * - 1
     - Memory key
   * - 2
     - Translation way 0
   * - 3
     - Translation way 1

To write an entry, you write IND_DATA0 to IND_DATA3 and then IND_CTRL with bit 16 set.
To read one, you write IND_CTRL with bit 16 clear and read IND_DATA0 to IND_DATA3 once
that transfer has completed. The IND_CTRL transfer holds ``apb_pready`` low until the
access is done in the core domain. While INIT_BUSY is set, the access waits for the
sweep to end.

A context access travels the header pipeline as a header without payload. It reads in
a cycle with no packet read and an empty write buffer, takes one of the next two
cycles with no header at H, and writes at W. While it waits, the ingress is asked for
a bubble, and after 16 cycles of waiting the next beat 0 is held for one cycle. A key
or translation access takes a cycle with no lookup read and no header beat at H. After
it has waited 16 cycles, the key and translation unit raises its admission hold until
the access is done.

Where requests meet
===================

APB access against traffic
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Context write, and a packet of that QP
     - The write applies to every header whose H comes after the access's H, and to
       none before. Once the IND_CTRL transfer completes, every later packet sees it.
   * - Context write, and an older packet of that QP that later fails its ICRC,
       faults or fails its key check
     - The older packet and the younger packets older than the write are dropped.
       The context keeps the written value, no event is reported, and ROLLBACKS does
       not count it.
   * - Context read, and traffic of that QP
     - Returns the state left by every header whose H came before the access. A
       rollback of an older packet after the read is not in the value, so the order is
       free there.
   * - Key or translation write, and a packet using that entry
     - A packet at H after the write's cycle sees the new entry, and one at H before
       it the old entry. While the access waits for its cycle the order is free. Once
       the transfer completes, every later packet sees the new entry.
   * - Counter read, and an increment in the same cycle
     - The order is free, and no increment is lost.
   * - LATENCY_MAX read, and a new measurement in the same cycle
     - The measurement counts towards the next read.
   * - STATUS write of 1 to HOST_RESET, and a new host reset
     - The bit stays set.
   * - MTU write, and packets in flight
     - Applies to packets whose H follows the write in the core domain. The order is
       free for packets at H while the write crosses.
   * - CONTROL.ENABLE cleared mid-packet
     - ``s_axis_tready`` falls within the packet. Beats already accepted are
       processed, and the rest of the packet is taken when ENABLE is set again.

Invalidation against a pending fill
-----------------------------------

An indirect write to a translation set marks every pending miss of that set as stale.
A stale miss still answers the packets already waiting on it, with whatever the ATU
returns, but its fill does not enter the cache, and no later miss merges into it. A
later miss on the same page sends a new request, so every packet that reaches D after
the write completes is written through a translation requested after it.

Two packets of one QP
---------------------

The next packet of a QP reaches D at least two cycles after the previous one. By then
the previous packet's PSN decision and its key and second-page results are in, so the
later packet is judged against them. If the previous packet is rolled back while the
later one is at H, D or K, the later one is dropped as a sequence drop.

Fault against waiting packets
-----------------------------

A fault answers every packet waiting on its tag, of any QP, in one broadcast, and a
header compared against the miss table in that cycle takes it too. Each QP is then
rolled back as described under `Rollback`_. A packet that misses on the page after the
broadcast sends a new request. A fill is broadcast in the same way, and answers every
waiting packet in that cycle.

Resets against transfers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While its domain is in reset
     - After the reset
   * - ``s_axis_``
     - ``tready`` is low. Beats already accepted are discarded.
     - ``tready`` stays low for the sweep. You must restart the stream at beat 0 of a
       packet.
   * - ``xlat_req_``
     - ``valid`` is low. A request not yet accepted is withdrawn, and its tag is not
       busy.
     - Busy tags from before the reset are not reused until their responses arrive.
   * - ``xlat_rsp_``
     - ``ready`` is low.
     - Responses to tags issued before the reset are accepted, discarded and counted
       in XLAT_STALE.
   * - ``evt_``
     - ``valid`` is low, and queued events are lost.
     - New events only.
   * - ``m_axi_`` (host reset)
     - ``awvalid``, ``wvalid`` and ``bready`` are low. An AW not yet accepted is
       withdrawn and its record discarded.
     - W beats owed for accepted AWs go out first, with WSTRB 0 and the right WLAST,
       before any new AW. B responses of earlier bursts are accepted. HOST_DISCARD
       counts every record that was pushed and not returned.
   * - ``m_axi_`` (core reset)
     - A burst already started is finished. Commit entries not started are
       discarded.
     - Bursts resume with new commits. No packet is admitted until the commit
       crossing is ready again.
   * - ``apb_``
     - ``pready`` is low. An access in progress is abandoned.
     - ``psel`` is not sampled for the synchronizer's 3 ``pclk`` cycles and 2 more.
       An access in the first cycle waits with ``pready`` low and then completes.
   * - ``apb_`` to a core or host register
     - Completes with ``pslverr`` while that domain is in reset.
     - An access that starts up to 3 cycles of the domain clock plus 4 ``pclk``
       cycles after the domain's internal reset ends can still complete with
       ``pslverr``. Later accesses complete normally. An indirect access waits for the
       sweep.

The minimum length of each reset and what it clears are given in *Marquetry-WPE
specification*, section Resets.
