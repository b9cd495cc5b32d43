=============================
Marquetry-WPE specification
=============================

Design
======

Marquetry-WPE places the payload of RoCEv2 RDMA WRITE packets into host memory. It
sits between the receive classifier and the host interface of the 2x200G SmartNIC, and
the chip carries two copies, one per port. Packets arrive on a 256-bit AXI4-Stream.
Each is checked against its queue pair (QP), its memory key and the translation of
its pages, and its payload leaves as AXI4 write bursts of up to 512 bytes.

The data flows west to east through the block:

#. The ingress unit parses the IP, UDP, BTH and RETH headers, checks the ICRC and
   rotates the payload to its host byte lanes.
#. The context unit checks the PSN against the QP context and decides, in one cycle,
   whether the packet is accepted.
#. The key and translation unit checks the R_Key and finds the physical page in a
   two-way translation cache, asking the chip's address translation unit (ATU) on a
   miss.
#. The coalescer writes the payload into a 4 KB buffer and merges consecutive packets
   of one message into host writes. The commit unit releases a write once every
   packet in it has passed its ICRC, in PSN order within each QP.
#. The host unit reads the buffer on the host clock and issues the AXI4 bursts.

Registers, counters and indirect access to the tables sit behind APB. The ports and
registers, with every encoding, are given in *Marquetry-WPE interface*, and this
document gives the design behind them.

The block is hardened once, flat, as the level ``wpe`` in ASAP7.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 10 50

   * - Unit
     - Module
     - Clock
     - Job
   * - Ingress
     - ``wpe_ingress``, ``wpe_icrc``
     - core
     - Skid buffer, header parse, ICRC with the variant fields masked, payload
       alignment, MTU and length checks
   * - Context
     - ``wpe_context``
     - core
     - QP contexts, PSN check, in-flight forwarding, block decision, rollback,
       sequence-error events, initialization sweep
   * - Key and translation
     - ``wpe_xlat``
     - core
     - R_Key bounds and rights, two-way translation cache with one LRU bit per set,
       miss table of 16 merged by page, ATU port
   * - Commit
     - ``wpe_commit``
     - core
     - Packet table of 16, join of ICRC and translation results, per-QP PSN order,
       rollback snapshots
   * - Coalescer
     - ``wpe_coalescer``
     - core
     - Open write slots, row free map, 20 write records, commit entries
   * - Host
     - ``wpe_host``
     - host
     - AXI4 write master, buffer reads, return of rows and records
   * - Registers
     - ``wpe_regs``
     - pclk, core, host
     - APB slave, counters, indirect table access
   * - Clocking
     - ``wpe_occ``, ``wpe_clock_mux``, ``wpe_clock_gate``, ``wpe_sync``,
       ``wpe_reset_sync``
     -
     - Wrappers around ASAP7 cells

SRAMs, clock gates, clock muxes and synchronizers are only instantiated through these
wrappers. The sizing parameter ``COALESCE_SLOTS`` (6 to 12, planned 8) sets the number
of open write slots. It is fixed once, after the first synthesis, at the value whose
cell count is nearest 50,000, which is 6 (see `Cells and area`_). At that value the
coalescing target holds for packets of up to 512 bytes, and above that writes can split
under row pressure, as at 8 slots and more (see `Buffer rows and records`_).

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 24 62

   * - Clock
     - Rate
     - Drives
   * - ``core_clk``
     - 1.0625 GHz (941 ps), core PLL
     - Ingress, context, key and translation, commit, coalescer, buffer write port
   * - ``host_clk``
     - 1.125 GHz (888 ps), host-interface PLL
     - Host unit, buffer read port
   * - ``pclk``
     - 100 MHz
     - APB registers
   * - ``scan_clk``
     - 100 MHz from the tester
     - Every scanned flop in ``shift``, the APB domain in ``capture``

The three functional clocks are asynchronous to each other. ``core_clk`` and
``host_clk`` each enter an on-chip clock controller (``u_occ_core``, ``u_occ_host``),
which is the root of its domain's tree. ``pclk`` passes a clock mux
(``u_apb_clock_mux``) that selects ``scan_clk`` when ``test_mode`` is 1. No generated
clocks are declared, and each mode resolves the muxes by case analysis.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 14 34 28

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - Core and host flops
     - APB flops
   * - ``func``
     - 0
     - 0
     - PLL clock
     - ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - One or two PLL pulses from the controller
     - ``scan_clk``

Setup uncertainty is 30 ps in ``func`` and ``capture`` and 300 ps in ``shift``. Hold
uncertainty is 10 ps in every mode, because a 300 ps hold margin on every scan
connection would cost about ten delay cells a flop. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAMs,
which have only a typical view. The controllers and their test-control ports are
described for DFT in *Marquetry-WPE test control*.

Ports
=====

Every port is registered next to its pin. A budget is the part of the period used
outside the block, counted from the mean clock arrival at the block's port registers,
and it applies to inputs and outputs alike. The signals of each interface are listed
in *Marquetry-WPE interface*, section Ports.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 14 14 10 32

   * - Interface
     - Prefix
     - Clock
     - Edge
     - Budget each way
   * - Packet stream
     - ``s_axis_``
     - ``core_clk``
     - west
     - 425 ps
   * - Host write
     - ``m_axi_``
     - ``host_clk``
     - east
     - 480 ps
   * - Address translation
     - ``xlat_``
     - ``core_clk``
     - north
     - 470 ps
   * - Sequence-error events
     - ``evt_``
     - ``core_clk``
     - north
     - 470 ps
   * - Registers
     - ``apb_``
     - ``pclk``
     - north
     - 4.0 ns
   * - Scan chains, ``test_mode``, ``test_scan_en``
     - ``test_``
     - ``scan_clk``
     - south
     - 4.0 ns
   * - Capture trigger and pulse counts
     - ``test_occ_``
     - none
     - south
     - asynchronous, one PLL period to the controller
   * - Resets
     - ``rst_``
     - none
     - south
     - asynchronous, one period to each synchronizer

The scan chains are timed against ``scan_clk`` in ``shift``. Outside ``shift`` their
pins only need to settle within a cycle, because the tester uses them in ``shift``
alone. ``test_mode`` and ``test_scan_en`` are static within each mode, and their
budget applies in the flow's combined timing of ``func`` and ``shift``.

Resets
======

Each domain has an active-low reset port (``rst_core_n``, ``rst_host_n``,
``rst_apb_n``), asynchronous to every clock. A three-stage synchronizer in each domain
releases a synchronous, active-high internal reset. The fall of a reset port passes the
same three stages, so the ports of that domain can still complete transfers at up to
five rising edges of its clock after the fall, and are quiet from the sixth. Functional
flops use synchronous reset because ASAP7 scan flops have no asynchronous reset. In
``test_mode`` the synchronizers are bypassed and the tester drives reset directly.

A reset of one domain alone leaves the others consistent, under these rules:

* The domain entering reset freezes its side of every crossing. It clears its
  pointers only after the peer has seen the reset through its status synchronizer and
  frozen its own side. The peer then clears too.
* A side whose peer is in reset holds its ports not ready and drops nothing that it
  has already accepted from a neighbour.
* An APB access to a domain in reset completes with PSLVERR. Register access across
  clocks uses a four-phase handshake, which recovers from a reset of either side.

.. list-table:: Outcome of each reset
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - Core alone
     - Contexts, keys and both translation ways are cleared by a 256-cycle sweep after
       the reset, and ``s_axis_tready`` stays low until the sweep ends. Packets in
       flight, open writes and queued events are lost. The record of busy ATU tags
       survives, so no busy tag is issued again, and a response to a tag issued
       before the reset is discarded and counted. The host stops popping commit
       entries until the bursts it has started are finished. Commit entries it has not
       started are dropped. The coalescer admits no packet until the commit crossing is
       ready again, so the row allocator is reinitialized only after those bursts.
   * - Host alone
     - ``m_axi_awvalid`` and ``m_axi_wvalid`` are low during the reset. An AW that is
       waiting for ``m_axi_awready`` is withdrawn together with its record. The W beats
       owed to AWs already accepted go out after the reset with WSTRB 0 and the right
       WLAST, before any new AW. Every record that was pushed to the host and not yet
       returned goes back to the core side with its rows, and HOST_DISCARD counts
       these records. The HOST_RESET status bit is set, except when the host reset
       overlaps a core reset.
   * - APB alone
     - Registers in the APB domain return to their reset values. An access in
       progress is abandoned. A handshake already passed to the core or host side
       completes there, so a write may or may not take effect.
   * - All three
     - Everything above, and the busy-tag record and the owed host transfers are
       cleared too. Only this reset clears them.

The minimum lengths below cover the three synchronizer stages of the domain itself and
the exchange with each peer. The register handshake sees a core or host reset through
a three-stage synchronizer on ``pclk``. Because ``pclk`` is the slowest peer, this
sets the length of the core and host resets (4 ``pclk`` cycles, 40 ns, in the worst
phase). The freeze exchange of an asynchronous FIFO clears the pointers 7 cycles of
the resetting clock after its internal reset, and 14 to 15 cycles when the peer's
clock is three times slower. Its port is ready again 5 to 6 cycles of its clock after
the release.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 26 24 50

   * - Reset
     - Minimum
     - Covers
   * - ``rst_core_n`` alone
     - 64 ``core_clk`` cycles (60 ns)
     - Own synchronizer (3 ns), APB exchange (40 ns), host FIFO exchange (8 ns)
   * - ``rst_host_n`` alone
     - 64 ``host_clk`` cycles (57 ns)
     - Own synchronizer (3 ns), APB exchange (40 ns), core FIFO exchange (8 ns)
   * - ``rst_apb_n`` alone
     - 16 ``pclk`` cycles (160 ns)
     - Own synchronizer (30 ns), and a four-phase handshake in flight finishing on the
       core or host side and being seen back (up to 8 ``pclk`` cycles)
   * - All three together
     - 16 ``pclk`` cycles, overlapping
     - Each of the above, and the whole-block detection, which needs every reset seen
       asserted in the core and host domains through a three-stage synchronizer

After ``rst_core_n`` rises, ``s_axis_tready`` stays low for the synchronizer delay
and the sweep, 259 cycles or more.

Header pipeline
===============

Each header passes I, H, D and K in order, one stage a core cycle from H on. I is the
cycle in which beat 0 leaves the ingress head register, which is one cycle after its
``s_axis`` handshake when the stream does not stall. H is the cycle after the
handshake of the header's last beat. The next header of the same QP can reach D two
cycles after the previous one at the earliest, because every packet has at least two
beats. The decision on every header goes to the coalescer at H + 3, in header order,
and the context write-back of a header is made in the cycle after K (W).

.. list-table:: Stages
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - When
     - Work
   * - I
     - Beat 0 leaves the ingress head register
     - ``s_axis_tuser`` gives the QP. Both context SRAMs are read, for every beat 0,
       including packets that are dropped later.
   * - H
     - Header complete (beat 1, or beat 2 for IPv6 with RETH)
     - Context data and header fields registered. MTU and malformed checks. The VA is
       taken from RETH, from the in-flight entry at K, or from the registered
       context. Translation and key reads are issued.
   * - D
     - H + 1
     - Tag compare on both ways, PSN check against the forwarded context, block
       decision. A second translation read is issued if the payload crosses a 4 KB
       page.
   * - K
     - D + 1
     - Key bounds and rights result, first page resolved, packet table entry
       allocated at the end of K for an accepted packet. The second page resolves one
       cycle later.

Stage D closes the tag compare, the PSN check, the in-flight match and the block
decision in one cycle, starting at the SRAM outputs. It is the longest path in the
design (see `Decision loop`_).

Context reads and writes
------------------------

The context SRAMs take one read at I and one write at W for each header, with the read
first when both fall in one cycle. A write that meets a read, or finds earlier writes
waiting, goes into a write buffer of four entries, and the buffer drains one entry in
every cycle without a read. A read sees the newest buffered write for its QP, or the
write of the same cycle. While the buffer holds a write, the context unit asks the
ingress for a bubble (``bubble_req``). A rollback that does not replace a header
write-back, and an APB context access, start only while the buffer is empty. Beat 0 of
a new packet is not held for the buffer.

A header that has been read at I keeps its context in a register until D. Every
context write issued while it waits (write-back at W, rollback, APB write) to its QP
also updates that register. Because the source may hold ``s_axis_tvalid`` low between
beat 0 and the header beat for any time, this is the only way the registered context
stays current. The in-flight entry of the header at K then covers the one write that
is not yet issued, and no older entry is needed.

Decisions at D
--------------

The header at D is judged against the final state of the header of its QP that was at
K in the previous cycle, if there is one, or else its registered context. The checks
and their counters are listed in *Marquetry-WPE interface*, section Packet checks. In
short, a disabled QP drops the packet, a PSN equal to the expected one accepts it, a
PSN ahead of it is a gap and a PSN behind it is a duplicate. A gap is reported once,
as a sequence-error event with the expected PSN, until a packet is accepted or the QP
is rolled back.

The lookups leave at H, before the key result of a header of the same QP at K is
known. For them, the header at H takes the state from before the K header when both
carry the same PSN, and the state after it otherwise. The first case can only be
accepted after a key failure at K, so a retry right behind a key failure is looked up
at the right VA. At D the header is judged against the K header's final result in
either case. A header of a QP that is rolled back while the header is at H, D or K is
dropped as a sequence drop, whatever its opcode and PSN (see `Rollback`_).

An accepted packet gets a packet table entry. It compares its page at D. A hit gives
the frame. A miss merges into a pending miss of the same page or allocates a miss
entry and an ATU request. A second page, if the payload crosses 4 KB, is compared at K
and resolved one cycle later, and a miss there is handled alike. A packet without
payload is not translated, but its key is checked. A packet waiting for a translation
blocks its QP. Younger packets of that QP are accepted and written to the buffer, but
commit only after it.

Results that join at K reach the next header of the QP by its D. A key failure drops
the packet and leaves the context as it was before it, with the message still open
and the expected PSN not advanced.

Rollback
--------

The ICRC result of a packet arrives after its ``tlast`` handshake (see `Latency`_), so
acceptance at D is speculative. The commit unit keeps a rollback snapshot for each
accepted packet, one for each packet table entry. It holds the PSN, VA, remaining
length and key index with which the packet starts, and the message-open and enable
bits from before it. For a First or Only, the VA, remaining length and key index are
those of its RETH. If an accepted packet fails its ICRC, its QP is rolled back:

* The packet and every younger packet of its QP are dropped, and so is every header
  of that QP at H, D or K in the cycle in which the rollback is written. Those headers
  count as sequence drops, and the one at H is not judged against the rolled-back
  context. Their payload is discarded.
* The context returns to the snapshot of the failed packet, and the enable bit is not
  touched. The event and the gap flag follow *Marquetry-WPE interface*, section
  Rollback. When no event is reported the gap flag is cleared, so the next gap reports
  the restored PSN.
* The rollback is written 3 cycles after the ICRC result at the earliest (pick,
  snapshot read, write). It replaces the W write-back of a header of the same QP, or
  else waits for a cycle with no write at W and an empty write buffer.

One rollback is written at a time. The ICRC result of a packet that was already
dropped is ignored.

An APB context write supersedes rollbacks of the packets of its QP accepted before it.
If such a packet later fails its ICRC, faults or fails its key check, it is dropped
with the younger packets that are also older than the write, the context keeps the
written value, and no event is reported. Without this rule a rollback can undo a
disable that software has already seen complete.

Translation misses and faults
-----------------------------

The miss table holds 16 entries, one per ATU tag, merged by the key index and the VPN.
An entry is kept from its request until its answer is written into the cache, even if
every packet waiting on it has been dropped. A fill engine writes the answer in a
cycle with no lookup read and no header beat at H, and broadcasts it to every packet
waiting on the entry. Until then, a header that misses on that page takes the answer
from the entry. The entry stays in the miss table through the broadcast cycle, so a
header compared in that cycle takes the answer too. A fill goes to an invalid way (way
0 when both are invalid), or else to the LRU way, and a hit or a fill makes the other
way LRU.

A fault answer fills nothing. Its broadcast marks every waiting packet as failed, and
the commit unit then rolls back the oldest failed packet of each QP, one rollback at a
time, as for an ICRC failure. A later miss on that page sends a new request.

An indirect write to a translation set marks every pending miss of that set as
stale, including one that is being allocated in that cycle. A stale entry still
answers the packets already waiting on it, but its fill is kept out of the cache and
no new miss merges into it. A later miss on the same page allocates a new entry and
a new request.

Commit
------

The packet table holds 16 entries. The commit unit joins the ICRC result, the key
result and the translation of each accepted packet. It commits a packet once all three
are in and every older packet of its QP has committed or been dropped. Packets of
other QPs pass. A commit follows the ICRC result by exactly one cycle when the other
results are already in, and at H + 4 when the ICRC result came at or before K. At most
one commit or discard is issued a cycle. A commit on this cycle's ICRC result goes
first, then discards (lowest entry first), then other commits.

Data path and coalescing
========================

The aligner rotates payload bytes to their host byte lanes (VA mod 32) and carries
the leftover bytes into the next beat, so the coalescer writes at most one buffer row
a cycle. The buffer is 128 rows of 32 bytes over four macros of 64 bits. Rows come
from a free map, one for each 32-byte host-aligned chunk of an open write, and the map
is searched one cycle ahead in groups of 16. Payload is stored only up to the IP
length. The coalescer takes the payload into a 6-beat queue and the packet decisions
into an 8-entry queue, and works in two stages (slot match and row geometry, then
rows, records and the buffer write).

A slot is one open write. It holds a QP, a 512-byte aligned window, its byte range
and its row map. A packet that continues a slot's message at the slot's end address
joins it. Otherwise it takes a free slot or evicts the least recently used one. A
write record is allocated when a write opens, and open writes count among the 20
records. When the write closes its slot is freed at once, and the record waits for
its packets to commit. A write closes:

* at the row that reaches byte 511 of its window,
* at the last row of a packet that ends its message,
* when a packet without payload ends its message and continues the write at its end
  address, because that packet still ends the message although it has no row,
* on eviction, at the first row of the packet that takes the slot,
* IDLE_TIMEOUT cycles after its last packet left the aligner (0 disables this),
* under pressure, when fewer than 16 rows are free or beat 0 of a packet waits for
  write records, least recently used idle write first and only while no record is on
  its way back from the host,
* on a discard of one of its packets,
* when a packet of the same QP opens a fresh write, which abandons the old message.

Each packet table entry keeps the list of records that its packet touched. When entry
e commits, one commit entry is formed that names every record of e's list that is
closed and holds no other uncommitted packet, in list order, at most five. A record
that closes after the commit of its last packet, or closes with no uncommitted packet,
goes out as a commit entry of its own with one or two records. Commit entries reach a
16-deep queue in front of the host crossing in the cycle after the event that forms
them, and leave it in order.

The commit unit registers each commit both as an entry number and as a one-hot select
of the 16 entries. Each entry keeps its records as the ordered list and also as a mask
of the 20 records, so the coalescer reads the committed entry through the select and
takes the released records from the mask. Only the packing into list order reads the
list, and no record number is decoded on the release paths.

A discard cuts the first record of the packet at the packet's first byte and frees
the rows past the cut at once. Later records of the packet are emptied. A record left
empty is freed without a host write. Open writes touched by the discard are closed,
and so is every other open write of the QP that still waits on a packet, so a
retransmission starts a new write. Payload geometry comes from the packet's VA, length
and offset. A truncated packet writes rows up to its length, always fails its ICRC
and is discarded.

``s_axis_tready`` is a register in the ingress. It is low during a core reset and the
sweep and while CONTROL.ENABLE is 0, and otherwise it falls once the ingress head
register and its skid entry are both taken (see *Marquetry-WPE interface*, section
Flow control). The head register holds beat 0 of a new packet, and does not pass it to
stage I, while any unit raises its admission hold or a bubble is due. The stream can
therefore stop with rows free, for example when write records run out. At any beat the
head register also stops while the coalescer's 6-beat payload queue is full. The queue
fills when the row stage stalls, and an empty free map stops the stream in this way.
Rows held by packets behind a translation miss are not capped, because the miss is
answered without help from the stream and committed writes drain without help from the
core. Each unit counts the packets between beat 0 and K and raises its hold early
enough that every one of them still finds its resources:

.. list-table:: Admission holds
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Holds while
   * - Key and translation
     - Free tags are fewer than 2 for each such packet, plus 1 for a second page at
       W, plus 2. It also holds once an APB table access has waited 16 cycles, until
       the access is done.
   * - Commit
     - Free packet table entries are fewer than 1 for each such packet, plus 1.
   * - Coalescer
     - After a core reset until the commit crossing is first ready.
   * - Ingress
     - Fewer write records are spare than the packet's bound (see Write-record
       admission).

Write-record admission
----------------------

A row that finds no free write record stalls the row stage, and the stream then stops
in the middle of a packet. Records are therefore claimed per packet, from its beat 0
until its rows have taken them, and the ingress admits beat 0 only while the records
that are free and not claimed, the spare records, cover the packet's bound. A packet
takes at most one record for each 512-byte window that its payload touches. A payload
of n bytes touches at most windows(n) of them at any VA:

.. list-table:: Windows that a payload can touch
   :header-rows: 1

   * - Payload bytes
     - 0
     - 1
     - 2 to 513
     - 514 to 1025
     - 1026 to 1537
     - 1538 to 2048
   * - windows(n)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5

A packet's claim changes as it moves through the block:

.. list-table:: Claim of one packet
   :header-rows: 1
   :widths: 40 60

   * - From
     - Claim
   * - Beat 0 (admission)
     - The bound, windows(n) of the length n found at beat 0. For IPv4 n is the
       total length less 44 bytes, and less 16 more for a RETH and 4 for an ImmDt by
       the opcode. For IPv6 n is the payload length field less 24 bytes.
   * - Header beat
     - windows(payload length), or nothing for a packet dropped at H
   * - One cycle after the decision
     - The windows that the payload touches at its VA,
       ((VA mod 512) + length - 1) / 512 + 1, or nothing for a dropped packet or one
       without payload
   * - Each row that starts a window
     - One less. A row that opens a record keeps that one at the row stage until it
       takes the record.

The bound is conservative. The BTH pad is not taken off, and an IPv6 opcode arrives in
beat 1, which makes an IPv6 RETH and ImmDt count as payload. A payload up to 23 bytes
short of a step in the table can therefore be held for one record more than it takes.
Only the low 12 bits of the length are compared, because a longer packet is above any
MTU and is dropped at H before it takes a record. From the decision on, the claim is
exact, except that a packet whose first row joins an open write gives that claim back
without taking a record.

Every admitted packet finds its records, because the free records are never fewer
than the claims:

* No step raises a packet's claim. The bound's length is at least the payload, and no
  VA makes a payload touch more than windows(n) windows.
* A record is taken only by a row that starts a window of its packet, and that row
  still holds the window's claim when it takes the record.
* The coalescer registers the claims of decided packets, so for one cycle a record
  just taken is counted both as taken and as claimed. The ingress gives a decision's
  header claim back a cycle after the decision, once that register holds the new
  claim, so the two overlap for a cycle instead of leaving a gap.
* The ingress compares against spare records registered from the previous cycle's
  counts, which miss a packet admitted in that cycle. A packet that keeps a claim has
  at least two beats, so no beat 0 is admitted in the cycle after it. A one-beat
  packet is dropped at its own beat 0 and claims nothing.

A core reset clears every claim together with the packets that hold them: the
ingress's beat-0 and header claims, the decision queue, the aligner, the row stage and
the registered count. The free count returns to 20 and the spare count to 0, and beat 0
therefore waits for the first count after the reset as well as for the sweep. A
packet dropped at H gives its claim back at its header beat, and one dropped at D or K
gets a decision that claims nothing. A discarded packet in the aligner gives back its
remaining claim at once, while a discarded decision that still waits in the queue
keeps its claim until it leaves. A host reset alone returns records to the free count
and changes no claim.

The host unit pops a commit entry, reads one record a cycle and raises AWVALID 2
cycles after the pop. It holds two bursts for reading. It reads the rows of a burst
from the cycle after its AW is accepted, and W follows two cycles later, because the
read data passes a register before the port register. The beats of two more bursts
can wait in the port register and the spare register, so AW runs at most three bursts
ahead of the burst in W. A burst's place is freed only when its last row is read, so
the burst after a one-row burst is taken two cycles late. Consecutive bursts therefore
stream with no idle W cycle, except at most one after a burst of one row when the next
burst is waiting. Each record and its rows go back through the second asynchronous
FIFO at the burst's last W beat, without waiting for BRESP.

Memories
========

.. list-table:: Memories
   :header-rows: 1
   :widths: 26 22 10 42

   * - Instances
     - Macro
     - Size
     - Contents
   * - ``u_ctx_sram0``, ``u_ctx_sram1``
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - QP context bits 63:0 and 127:64
   * - ``u_key_sram``
     - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - Memory key table
   * - ``u_xlat_way0``, ``u_xlat_way1``
     - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - Translation cache ways
   * - ``u_buf_sram0`` to ``u_buf_sram3``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - Payload buffer, written on ``core_clk`` and read on ``host_clk``

Every SRAM is single-ported except the buffer, and read data is valid only in the
cycle after the read. The project writes the model of ``fakeregfile_128x64``, because
the kit's model has the wrong ports.

APB access to the key table and the translation ways takes a cycle with no lookup
read. The lookup ports are taken by every header beat at H, including the header of a
packet that the ingress drops there, so a long wait raises the admission hold of the
key and translation unit (see `Data path and coalescing`_). An APB context access
reads in a cycle with no packet read and an empty write buffer, takes the first or
second following cycle with no header at H, and writes at W. A request waits at most
16 cycles, after which the ingress holds the next beat 0 for one cycle (see
*Marquetry-WPE interface*, section Indirect access).

Crossings
=========

.. list-table:: Crossings
   :header-rows: 1
   :widths: 16 16 32 36

   * - From
     - To
     - What
     - Scheme
   * - core
     - host
     - Commit entries (28 bits, 8 deep)
     - Asynchronous FIFO, Gray pointers through two-stage synchronizers
   * - host
     - core
     - Returned records (5 bits, 16 deep)
     - Asynchronous FIFO, Gray pointers through two-stage synchronizers
   * - core
     - host
     - Buffer rows and write records
     - Written before the commit entry is pushed, read after it is popped
   * - pclk
     - core, host
     - Register requests
     - Four-phase handshake, data held
   * - core, host
     - pclk
     - Register responses
     - Four-phase handshake, data held
   * - tester
     - core, host
     - Capture trigger
     - Three-stage synchronizer
   * - ports
     - each domain
     - Resets, and the peers' reset status
     - Three-stage synchronizers

Crossings are not timed at speed. Each is bounded by ``set_max_delay
-ignore_clock_latency`` at the destination period or less, with ``set_false_path
-hold``. A Gray pointer is bounded by the shorter of its source and destination
periods (888 ps both ways between ``core_clk`` and ``host_clk``), so that two bits of
one pointer cannot arrive a whole source cycle apart. No scan chain ends on a
synchronizer's first stage.

Sizes and margins
=================

Cells and area
--------------

The outline is derived from the synthesized netlist at 52% starting utilization.
Starting utilization is counted before the floorplan removes synthesis buffers and
before taps. It is the area of every cell, with each flop counted at the area of the
scan flop that replaces it, plus the nine macros (6,741.5 um2, table above), over the
core. The die has an aspect of 3:2 and the core is 2.16 um in from each edge, so the
die height :math:`h` follows from the counted area:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52},
   \qquad (1.5\,h - 4.32)(h - 4.32) = A_{core}

The outline was fixed at RTL freeze (7998425), whose synthesis gave 148,756 cells
(*Placement of the frozen RTL*). Its count read 52.0%, which puts the cells at about
20,620 um2:

.. math::

   A_{core} = \frac{20{,}620 + 6{,}741.5}{0.52} \approx 52{,}620\ \mu m^2
   \Rightarrow h \approx 190.9\ \mu m

This gave the die of 286.362 x 190.890 um (54,663.6 um2) around a core of 282.042 x
186.570 um (52,620.6 um2). The flow sets this outline directly and has kept it since.
The floorplan step writes the count for the current netlist and prints beside it the
outline that 52% would give. In the run of 4cac836 it read 51.8%, and 52% would have
given a die of 285.867 x 190.578 um (*Floorplan and outline*). The RTL with 16 write
records (2670e16, 147,529 cells) also counted 51.8% (*Last slew and hold misses*). The
RTL with 20 write records (c62f8c3), which is the signed-off one, gives 156,419 cells and
counts 54.0% at the same outline, in the floorplan step of its layout run (row
``rec20_place`` of ``runs/runs.csv``; *Layout and sign-off with 20 write records*). A netlist counted at the floorplan, after
buffer removal and with taps, reads about two points lower.

The first estimate, made before any synthesis, was about 12,000 flops and 35,000 gates
before clock and hold buffers. At 0.36 um2 a scan flop and about 0.1 um2 a gate this
gave 8,000 to 9,000 um2 of cells with buffers, and a core of about 28,500 um2 (207 x
138 um). The first synthesis gave 181,231 cells and 26,047 flops (*First placement of
the block*), far above that estimate.

The count of open slots was expected to move the size most, at about 200 flops a slot.
In synthesis the slots turned out to be a small part of the block, because a slot's
row map moves to its write record when the write closes, and the records, queues and
packet table do not depend on the slot count:

.. list-table:: Synthesized cells against ``COALESCE_SLOTS``
   :header-rows: 1

   * - ``COALESCE_SLOTS``
     - Cells
     - Flops
   * - 8
     - 158,932
     - 22,597
   * - 6
     - 158,135
     - 22,401

Both counts are from the RTL of b1caee5, synthesized with the flow's settings before
scan insertion (*Sizing of the coalescing slots*). Every value from 6 to 12 gives well
over 50,000 cells, and the count rises with the slots, so 6 is the nearest.

Buffer rows and records
-----------------------

An unaligned 2,048-byte payload covers 65 rows of 32 bytes and at most five 512-byte
windows. The 128 rows therefore hold one maximum packet with 63 rows to spare, which
is enough for the next packet to start while the previous one drains. Two maximum
packets do not fit at once. Open writes can hold ``COALESCE_SLOTS`` of the 20 records,
and a closed write keeps its record until the host has written it and the return has
crossed back. At 6 slots this leaves 14 records for closed writes: the five writes of
one maximum packet, the writes closed during one ICRC wait, and the writes that wait in
the commit crossing and at the host. With the host port always ready, up to 13 records
were at the host at once on the workload (*Write records on the workload*). The commit
entry names up to five records in 3 + 5 x 5 = 28 bits.

This record arithmetic holds at the delivered value of 6 slots. The *Interleaved
messages* target of `Performance targets`_ holds there for packets of up to 512 bytes:
six open writes hold at most 96 of the 128 rows, and such a packet starts at most 16
rows in its next window, so at least 16 rows stay free and no write closes under
pressure. A larger packet can leave fewer than 16 rows free, and writes can then split
under row pressure and the stream slow, as at 8 slots and above, where the rows cannot
hold eight open writes of up to 511 bytes and an arriving packet. Which packets split
depends on how the open writes line up with the windows. The interleave probe
(``make interleave``, four seeds each, *Interleaved messages at 6 slots*) read:

.. list-table:: Interleaved messages at 6 slots
   :header-rows: 1
   :widths: 50 25 25

   * - Packets
     - Bursts against windows
     - Beats a cycle
   * - 256 to 768 bytes, aligned or at random offsets; 1,024 bytes
     - equal
     - 1.000
   * - 960 bytes, messages 512-byte aligned
     - 2 more in every run
     - 0.986 to 0.988
   * - 960 bytes at random offsets; 1,536 and 2,048 bytes aligned
     - equal
     - 1.000
   * - 1,536 bytes at random offsets
     - equal in 3 runs, 7 more in 1
     - 0.904 to 1.000
   * - 2,048 bytes at random offsets
     - equal in 2 runs, 25 and 34 more in 2
     - 0.889 to 1.000

Decision loop
-------------

.. list-table:: Stage D budget at SS
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - -30
   * - SRAM clock to output, 218 ps with 10% derate
     - -240
   * - Scan flop setup at the in-flight table (SDFHx1, LVT)
     - -30
   * - Left for logic and wires
     - 641
   * - Left after the 5% late derate
     - 610

An LVT NAND2 at SS with a short wire takes 30 to 45 ps, so the loop allows 12 to 14
gate levels. Whatever does not depend on SRAM data (the in-flight match by QP, the
forwarded PSN, the gap and duplicate class for the candidate values) is prepared at H.
The two ways' outputs, the in-flight table and the decision logic are placed together.

Latency
-------

The latency target (see `Performance targets`_) is spent as follows on a translation
hit without contention.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycle
   * - ``tlast`` handshake
     - 0
   * - ICRC result (``crc_valid``)
     - 4
   * - Commit (``commit_valid``)
     - 5
   * - Commit entry formed and queued in front of the crossing
     - 6
   * - Commit entry pushed, at the latest
     - 8

A record that closes only after its packet's commit goes out as its own entry and
uses the remaining cycles. The workload run reads the full 8 cycles (see
*Marquetry-WPE design review*, section Testbench results), so the ICRC and the commit
must not be pipelined further. The commit crossing can fill while the host writes long
bursts, and an entry then waits in front of it. LATENCY_MAX counts that wait, which is
contention at the host crossing and not a miss of the 8-cycle target.

Host drain against ingest
-------------------------

The stream delivers one 32-byte beat per core cycle, 34.0 GB/s (272 Gb/s). The host
port moves one 32-byte beat per host cycle, 36.0 GB/s. A maximum packet of a continuing
message (66 beats with headers and ICRC) arrives in 62.1 ns. Its 2,048 bytes leave as
four full windows of 16 beats, 68 host cycles or 60.4 ns, and the host keeps a 2.8%
margin.

The worst case is an unmerged, unaligned 2,048-byte packet, which leaves as five bursts
with 65 beats in all. At most one of them is a burst of one row, which costs one idle
W cycle, so the packet drains in 66 host cycles (58.7 ns) against 62.1 ns of arrival.

Power grid
----------

The grid is sized at the buffer macros, which draw the densest current in the block.
Static drop is judged per rail against 3% of 0.7 V, 21 mV, with the supply applied at
the block's M9 pins. The drop from the chip's bumps to those pins comes on top and
belongs to the top level.

.. list-table:: Current density on the workload at TT (estimate, typical-only SRAM models)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Load
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Density (uA/um2)
   * - Buffer macro (``fakeregfile_128x64``)
     - 9.05
     - 12.9
     - 281
     - 46
   * - Context SRAM (``fakeram_256x64``)
     - 5.99
     - 8.6
     - 702
     - 12.2
   * - Key or translation SRAM (``fakeram_256x128``)
     - 5.99
     - 8.6
     - 1,404
     - 6.1
   * - Logic, over the core outside the macros
     - 74.5
     - 106
     - 45,881
     - 2.3

An SRAM's power is its Liberty power at the workload's clocks plus the 3 mW that the
IR-drop limit assigns to it. The buffer macros are written and read on two clocks, so
their Liberty power is twice that of the other SRAMs. The block draws 140.6 mW, 201 mA
on each rail. These figures are sign-off's power on the routed layout of 7998425.

.. list-table:: Grid
   :header-rows: 1
   :widths: 12 14 14 22 38

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Resistance
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     -
     - Rails on every row
   * - M5
     - 0.12
     - 5.4 (2.16 over SRAMs)
     - 3.86 ohm/um
     - Straps, and the macro grids that cross the SRAMs' M4 pin bars
   * - M6
     - 0.288
     - 5.4
     - 1.32 ohm/um
     - Straps over the whole core, SRAMs included
   * - M7
     - 0.032
     -
     - 16.4 ohm a stack
     - Single vias from M6 to M8 on the block's own tracks
   * - M8
     - 1.6
     - 10.8
     - 0.25 ohm/um
     - Straps, VSS and VDD in turn every 5.4 um, each over an M6 strap of its net
   * - M9
     - 1.6
     - 21.6
     - 0.25 ohm/um
     - Supply pins

Resistances are the kit's sheet and cut values (0.463, 0.38 and 0.401 ohm a square on
M5, M6 and M8 or M9, and 8.2 ohm a cut on V6 and V7). M7 can carry no strap, because a
strap wider than one track needs 72 nm of space on both sides, and the 160 nm between
two of the top level's tracks leaves no room for it. M6 therefore reaches M8 only
through single-cut stacks (VIA67, a 32 nm M7 pad and VIA78), and the stacks set most of
the drop:

- A stack drops 1.64 mV for every 0.1 mA it carries. With M8 every 21.6 um and a stack
  every 2.3 um, a buffer macro and its halo (12.7 um wide) had five stacks to each net's
  M8 strap. They carried up to 1.07 mA each, 17.6 mV of the 25.1 mV measured
  at ``u_buf_sram1``. Over the buffer macros and their halos, a stack therefore stands
  on the first track of every free pair (0.192 um apart), 66 to a strap across a macro.
  With three straps of each net across a macro this is about 200 stacks for 12.9 mA, or
  65 uA a stack.
- Cuts on both tracks of a free pair would stand 32 nm apart against the 45 nm spacing
  of V6 and V7, so one pair holds one stack.
- Away from the buffer macros the logic draws 2.3 uA/um2, and a stack on every twelfth
  pair (2.3 um apart) on straps 10.8 um apart serves 25 um2, 57 uA.
- M8 at 10.8 um per net takes every other M6 strap of each net up to M8. A bar of an
  SRAM's M4 pins is then at most 5.4 um of M5 strap (21 ohm) from a strap with stacks,
  against 10.8 um before, and each buffer macro has three M8 straps of each net instead
  of one or two.
- The M8 straps over the north buffer stack run at most 9 um to a VSS M9 strap. A
  strap's share of a buffer macro, 4.3 mA spread along that run, would drop 4.8 mV on
  0.25 ohm/um if all of it flowed one way, so M8 keeps its 1.6 um width. M9 stays at
  21.6 um, since it carries the pins that the top level joins.

Sign-off's ``ir`` item read 3.59% on VDD and 3.86% on VSS with the earlier grid, at the
buffer macros, and 1.18% on VDD and 1.28% on VSS with this one on the routed layout
with the M6 reserve (*Routed run with the M6 reserve*). Both figures rest on the
typical-only SRAM models and are estimates.

Floorplan
=========

The data flow runs west to east, and every macro has its pins on one long edge (M4),
turned to face its logic.

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West quarter
     - Ingress, ICRC and aligner, next to the ``s_axis_`` pins.
   * - Centre west
     - The decision hub. ``u_xlat_way0`` (pins east) and ``u_xlat_way1`` (pins west)
       flank it against the north edge, ``u_ctx_sram0`` and ``u_ctx_sram1`` sit below
       them against the south edge, and the context and translation logic fills the
       channel between. ``u_key_sram`` stands east of the hub against the north edge.
   * - Centre east
     - Commit and coalescer. The buffer stands in two stacks of two (67.2 um each),
       pins west, one against the south edge and one against the north, offset in x
       by a channel of at least 10 um. Each leaves about 115 um of full-height routing
       beside it.
   * - East edge
     - Host unit, next to the ``m_axi_`` pins.

The buffer was split into two stacks when the estimated core was 137.7 um tall,
because four buffer macros stacked (134.4 um, 138.4 um with halos) did not fit in it.
The fixed core is 186.570 um tall, and a stack of two (67.2 um) with its 2.16 um halos
leaves about 115 um of that height beside it. Read data and crossing signals pass over
the 8.4 um buffer macros on M6, the only horizontal signal layer above their M1 to M4
obstruction. The global router keeps 10% of M6 in reserve, against 25% on the other
layers, because with the full reserve the wires that cross way0 overflowed M6 and the
router took the core trunk round the macro.

Signals route on M2 to M7. The top level owns every third M7 track over the whole
outline, which the floorplan models as routing obstructions. M8 and M9 carry the power
grid, with M1 and M2 rails and straps on M5 and M6, as sized in `Power grid`_. SLVT
cells may be at most 25% of the instances. Pin sides and the top level's tracks are
listed in *Marquetry-WPE integration notes*.

Clocking
========

Skew within 80 ps per domain, and insertion delay under 350 ps from the clock pin
through the controller, in every mode, to match the neighbours' trees. Skew is judged
over every clock pin of the domain, registers and SRAMs alike. Every register clock pin
must see at most 60 ps of slew at TT.

Clock sources
-------------

Each tree starts at the output of its controller or mux, which is placed beside its
clock pin. The PLL pins feed only the controllers and get no tree.

.. list-table:: Tree roots (placement of the head RTL)
   :header-rows: 1
   :widths: 12 20 18 14 12 24

   * - Clock
     - Pin
     - Root net
     - Registers
     - SRAM clocks
     - Register extent (um)
   * - ``core_clk``
     - south, x = 143.1 um
     - ``core_clk_int``
     - 21,466
     - 9
     - 282 x 184, the whole core
   * - ``host_clk``
     - south, x = 247.1 um
     - ``host_clk_int``
     - 1,320
     - 4
     - 183 x 172 (x from 101 um)
   * - ``pclk``
     - north, x = 106.3 um
     - ``apb_clk_int``
     - 235
     - 0
     - 50 x 73
   * - ``scan_clk``
     - south, x = 144.1 um
     - the three roots above
     - 23,021 scanned
     - 9
     - the whole core

The host domain has few registers but spreads over two thirds of the core. The write
data registers line the whole east edge beside the ``m_axi_`` pins, and the register
block's host-side reply registers (``u_regs.host_*``, about 130 flops) sit beside the
APB pins, 150 um west of the host unit. The tree builder sizes its H-tree by that
extent, not by the register count, so it gave 1,324 sinks six levels of buffers from a
centre 150 um away from the pin. With 90 ps spent before the tree, this read 326 to
392 ps on the routed layout.

Tree structure
--------------

The core and host trees are built by ``flow/scripts/clock_tree.tcl``. A root buffer
beside the controller drives the wire to the centre of the registers' bounding box.
From there an H-tree of BUFx24 buffers splits the box into four quarters at every
level. Each branch point has two buffers, one for the west pair of quarters and one
for the east pair, so that each net carries half of the H. Compared with one buffer
for the whole H, this took 7 ps off the latest core register in the trial. The taps
form the last level, and each tap drives BUFx16f leaf buffers. A leaf clocks at most
40 registers, whose clock pins span at most 45 um (width plus height of their box).
The registers are grouped by halving the tap's registers at the median of the longer
side until both bounds hold, and each leaf buffer is placed at the centre of its
group. A tap is sized by its number of leaves (BUFx4 up to 2 leaves, BUFx8 up to 4,
BUFx12 up to 8, BUFx16f up to 12, BUFx24 above), so that a lightly loaded tap is not
faster than the rest. Branches without registers are left out. The APB tree is small
and is built by the tree builder.

.. list-table:: Core tree
   :header-rows: 1
   :widths: 22 16 22 40

   * - Level
     - Buffers
     - Cell
     - Reach from the branch point (um)
   * - Root
     - 1
     - BUFx24
     - 130 to the centre
   * - Centre
     - 2
     - BUFx24
     - 70 x 46 to the quarters
   * - Level 1
     - 8
     - BUFx24
     - 35 x 23
   * - Level 2
     - 32
     - BUFx24
     - 18 x 12 to the taps
   * - Taps
     - 62
     - BUFx4 to BUFx24
     - 2 to 32 leaves, 11.5 on average
   * - Leaves
     - 705
     - BUFx16f
     - up to 40 registers within 45 um

The host tree has the same form with two levels below its centre: 2 centre buffers,
6 at level 1, 10 taps and 61 leaves.

The span bound is for the host tree, whose taps cover boxes of about 45 x 43 um. Leaf
nets route as signals on M2 to M5, at about 30 ohm and 0.17 fF a micron, so a leaf's
slew grows with its wire more than with its clock pins (up to 20 fF). On the tree trial
without the bound, a host leaf of 31 registers in two rows 30 um apart (span 59.8 um)
read 61.6 ps of slew at TT on the placement estimate, over the limit, and the
same leaf read 75.8 ps on the routed layout with the M6 reserve. Every leaf within
45 um read at most 32.3 ps, and 742 of 749 leaves were already that compact. With the
bound, the 7 wide leaves split into 24, and the slowest leaf of either tree reads
32.3 ps (``make leaf-report`` on the tree trial, *Clock leaf span*).

The trunk nets, which drive no register, are estimated and routed on M6 (horizontal)
and M7 (vertical). ``tree_prepare.tcl`` sets both (``set_wire_rc -clock -layers {M6
M7}`` and ``set_routing_layers -clock M6-M7``), and the database keeps the routing
range for the global router, which applies it to those nets alone. Leaf nets are
estimated and routed as signals. M7 keeps two of every three tracks after the top
level's obstruction, which is ample for the trunk.

Insertion budget
----------------

The budget below is the arrival at the output of each stage, at SS in ``func``, with
the 5% late derate, from the tree step of the flow with placement parasitics (tree
trial on the placement of the head RTL). Insertion in ``capture`` is the same, because
the controllers pass the PLL leg.

.. list-table:: Arrival at each stage, SS (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - ``core_clk``
     - ``host_clk``
   * - Clock pin and port buffer to the controller
     - 31
     - 31
   * - Controller output (clock gate and select)
     - 70.8
     - 70.8
   * - Root buffer
     - 98.7
     - 98.2
   * - Centre
     - 154.3
     - 158.0
   * - Level 1
     - 216.9 to 221.8
     - 200.2 to 210.1
   * - Level 2
     - 256.4 to 261.8
     - (taps) 232.0 to 249.7
   * - Taps
     - 288.7 to 308.2
     -
   * - Register clock pins
     - 320.5 to 351.0
     - 255.6 to 291.1

Most of the core's insertion is distance. The farthest register is about 360 um from
the pin along the tree, and the root, centre and level-1 stages, which cover the first
250 um, take 28 to 67 ps each. The fan-out itself needs only the taps and the leaves.
The core tree leaves no margin at the tree step, and the routed tree will read higher.

In ``shift`` every scanned flop is on ``scan_clk`` through three roots. The
``scan_clk`` pin lies beside the core controller and about 100 um from the host
controller. The legs of the two earlier trees are delayed with buffers to bring the
mean arrival of their trees to within 15 ps of the latest tree's, measured at SS. On the
head placement the host tree is the latest, so the legs into ``u_occ_core`` and
``u_apb_clock_mux`` get the buffers. These legs carry no functional clock.

SRAM clocks
-----------

Each SRAM clock pin (25 fF) has its own BUFx16f beside a trunk buffer above the taps,
which drives the wire to the SRAM. Its clock therefore comes earlier than that of the
registers that feed it. The kit's SRAMs need 50 ps of hold at every corner, on top of
the hold uncertainty. A scan flop's clock to QN at FF is 35 to 42 ps, so a flop
that feeds an SRAM input directly misses hold by about 25 ps when both clocks arrive
together, and by 44 ps in the routed layout with OCV. Three stages less one buffer
above the registers give up to 73 ps of lead at SS on the core tree
(``TREE_CORE_SRAM_STAGES`` = 3, on a level-1 branch).

The lead is bounded by the skew limit. The core registers span about 30 ps at SS, and
the span over every sink grew by 13.8 ps from the tree step's estimate to the routed
layout (*Routed run with the M6 reserve*). An SRAM clock may therefore come at most
``TREE_SRAM_LEAD`` = 55 ps before the latest register of its domain in ``func``, and of
all three trees in ``shift``, at SS on the tree step's estimate. After the trees and
the ``scan_clk`` legs are built, ``flow/scripts/sram_clocks.tcl`` adds BUFx2 delay
cells ahead of the buffer of each SRAM clock that leads by more, until it meets that
floor in both modes. A cell adds 14 to 24 ps, so a clock can end up to one cell past its
floor. Hold at the SRAM inputs that the clock no longer covers is repaired with the
rest, by delay buffers on the write data, address and enable inputs, where the later
clock gives back the same amount of setup.

The lead costs the same amount of setup at SS on every path into an SRAM, and gives it
back to every path out of an SRAM, including the decision loop at stage D, which
starts at the translation ways.

.. list-table:: SRAM clock arrival at SS in ``func``, tree trial on the head placement (ps)
   :header-rows: 1
   :widths: 40 22 22 16

   * - SRAM clock
     - Lead unbounded
     - Lead bounded
     - Delay cells
   * - ``u_ctx_sram0``, ``u_ctx_sram1``
     - 254.7, 281.0
     - 288.3, 298.4
     - 2, 1
   * - ``u_xlat_way0``, ``u_xlat_way1``, ``u_key_sram``
     - 288.8, 321.2, 322.0
     - 288.8, 321.2, 320.5
     - 0
   * - ``u_buf_sram0`` to ``u_buf_sram3`` write clocks
     - 257.4, 248.1, 249.4, 249.7
     - 294.1, 300.6, 299.3, 300.7
     - 2, 3, 3, 3
   * - ``u_buf_sram0`` to ``u_buf_sram3`` read clocks (host)
     - 291.0, 262.1, 271.9, 279.9
     - 291.0, 262.1, 271.9, 279.9
     - 0

The script read the latest register at 336.1 ps in ``func`` and 333.6 ps in ``shift``,
so the floors were 281.1 ps on the core tree and 278.6 ps in ``shift``. Its first round
assumed 14 ps a cell against the 17.8 ps measured, so the trimmed clocks end 7 to
19 ps past their floors. Over every sink, the core tree spans 48.4 ps at SS and 46.0 ps
at FF in ``func``, and ``scan_clk`` 48.9 ps and 46.5 ps in ``shift`` (89.5, 74.0, 108.6
and 81.9 ps with the lead unbounded). These are tree-trial estimates. On the signed-off
layout the SRAM clock pins arrive from 275.3 to 308.5 ps on ``core_clk`` and from 251.8 to
266.5 ps on ``host_clk`` at SS in ``func``, against registers from 302.6 ps and 262.7 ps,
and every domain spans at most 61.5 ps over every clock pin (*Layout and sign-off with
20 write records*).

Performance targets
===================

.. list-table:: Targets
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Definition
     - Target
   * - ``ingress_beat_pct``
     - Percentage of core cycles in which a beat is accepted, over the workload run's
       window of at least 10,000 cycles, with a beat offered every cycle and the host
       port always ready, on the workload below
     - at least 99.9
   * - ``commit_latency_max_cycles``
     - Core cycles from the ``tlast`` handshake of a packet to the push of the commit
       entry that releases the writes it completes, over packets that hit and met no
       stall. LATENCY_MAX also counts the wait of an entry in front of a full commit
       crossing (see `Latency`_), so over the workload's window it gives the figure
       only where no entry waited there.
     - at most 8
   * - Interleaved messages
     - Messages of ``COALESCE_SLOTS`` (6) QPs in round robin, in packets of up to 512
       bytes, coalesce without a split write, when the packets of each QP come less
       than IDLE_TIMEOUT core cycles apart, every page is in the cache and the host
       port is always ready. Larger packets can split writes under row pressure (see
       `Buffer rows and records`_).
     - every write whole

The workload run drives 8 QPs, three of them on IPv6, at MTU 2,048, with every page of
each QP's 32 KB region in the translation cache (64 pages). Each message goes whole to
a QP picked at random, at the next VA of that QP's region after a gap of 0 to 40
bytes, so payloads start at any byte offset. Its length comes from one of four equally
likely ranges: 1 to 96 bytes, 97 to 1,024, 1,025 to 2,047, or 2, 4 or 6 KB less 0 to
31 bytes. A message longer than the MTU is sent as packets of 2,048 bytes, except the
last. The window of 12,000 core cycles opens 500 cycles after the first beat, with a
read of LATENCY_MAX that clears it. ``make workload-streams`` runs the workload over 16
random streams, and each must reach the ``ingress_beat_pct`` target.

Two-beat packets whose payload crosses a 512-byte window run below one beat a cycle.
Each such packet makes two one-row bursts and claims two write records at beat 0. The bench's ``small_packets`` probe (``make small-packets``, *Small
packets at 20 write records*) offers RDMA WRITE Only packets over IPv4 back to back, a
beat every cycle, with every page in the cache and the host port always ready. All
packets of a stream have the same payload length and window offset, and each goes to
the next 512-byte window of one QP's 32 KB region. Over 12,000 cycles from 1,000
cycles after the first beat, seeds 1 to 4 each read:

.. list-table:: Beats accepted with small packets
   :header-rows: 1
   :widths: 40 16 22 22

   * - Payload of every packet
     - Beats a packet
     - Beats accepted (% of cycles)
     - Packets (millions a second)
   * - 4 bytes at window offset 510
     - 2
     - 70.64
     - 375
   * - 36 bytes at window offset 496
     - 3
     - 100
     - 354
   * - 64 bytes at window offset 480
     - 4
     - 100
     - 266
   * - 4 bytes at window offset 200
     - 2
     - 100
     - 531

A 200G port delivers at most 245.1 million of the 4-byte packets a second (102 bytes on
the wire with IPv4), 186.6 million of the 36-byte ones and 154.3 million of the 64-byte
ones, so every stream is taken faster than the port can send it.

Ordering models
===============

Two Murphi models check the ordering rules above. ``make model`` runs them with rumur
(Debian package ``rumur``) outside CI, and fails a model that runs past five minutes.
The times below were measured on two threads of a shared machine. Each model is at
the smallest size at which requests collide, and checks ownership, data,
order and freedom from deadlock (every packet is written or dropped from every
reachable state).

.. list-table:: Model results
   :header-rows: 1
   :widths: 18 42 14 12 14

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Messages of one QP
     - 3 packets, 2 on the wire, 3 table entries, 2 tags, 2 pages, 1 event slot
     - 5,874,541
     - 70 to 99 s
     - pass
   * - Header pipeline
     - 2 QPs, 3 packets, PSN 0 and 1, 2 rows, 2 table entries, 1 page, ICRC latency
       2, 3 and 4
     - 2,236,109
     - 186 to 202 s
     - pass

The message model plays a requester that sends, retransmits after an event or a
time-out, and loses packets, against one QP's context, packet table, miss table, ATU
and host memory. A message that a state does not expect is an error. It checks that
writes reach the host once, in PSN order, never from a failed packet and never through
a translation older than an invalidation, and that each gap is reported exactly once
for each expected PSN. It leaves out cycle timing, key checks, disabled QPs, PSN
wrap-around, resets and stale tags, the coalescer, and the second page of a crossing
packet.

The pipeline model runs I, H, D and K cycle by cycle with the context SRAM port, the
write buffer (two entries with the beat-0 hold, the scheme planned before the RTL),
the in-flight entry, the packet table, the miss entry and the rows, and only the
stalls and bypasses planned before the RTL. A sequential copy of every context is kept
beside it, and every header must see exactly that copy at H and D. It leaves out
message state and opcode order beyond First and Middle, the VA itself (the expected
PSN stands for it), the second page, slots, records and the host, event back-pressure,
resets and the sweep, key and translation table access over APB, cache evictions and
long runs of ICRC failures.

The first runs failed. Each case below led to a rule, and each rule was shown necessary
by running the model without it. The last column gives how the RTL meets the case.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 5 33 22 40

   * - No.
     - Failing case
     - Rule
     - In the RTL
   * - 1
     - A packet received after an invalidation merged into the stale pending miss of
       its page and was written through the old frame.
     - Stale entries take no merges.
     - Resolved. A stale miss, and one whose set is written in the same cycle, takes
       no new waiters, and a later miss sends a new request.
   * - 2
     - Beat 1 came three cycles after beat 0, and an APB write landed in between. The
       header was judged against the context it read at I.
     - Context writes update waiting headers.
     - Resolved. The registered context of the latest header read is updated by every
       write-back, rollback and APB write to its QP.
   * - 3
     - An APB disable reached D in the cycle in which an older packet of the QP failed
       its ICRC. The rollback enabled the QP again.
     - APB writes supersede rollbacks of older packets.
     - Resolved. Such a rollback is quiet. It drops the packets, writes no context,
       reports no event and is not counted in ROLLBACKS.
   * - 4
     - A read at I, an APB write-back at K and a fault rollback fell in one cycle and
       overflowed a one-entry write buffer.
     - Two-entry write buffer, beat 0 held while it is not empty.
     - Resolved differently. The RTL has four entries, no beat-0 hold, and lets a
       rollback or an APB access start only with an empty buffer. The model still
       checks the two-entry buffer with the hold. The four-entry scheme is covered by
       the bench case ``write_buffer_case`` of the ``apb`` run (``tb/wpe_tb.sv``),
       which fills the buffer with a rollback, an APB write and two write-backs while
       one-beat packets read in every cycle, and checks every context afterwards. A
       write pushed into a full buffer would be lost without a flag.
   * - 5
     - A duplicate Middle packet was at H when a fault rolled its QP back. It matched
       the restored PSN at D and would have been written at the VA after it.
     - Context changed between H and D drops a Middle or Last packet.
     - Resolved by a wider rule. A rollback drops every header of its QP at H, D or K
       as a sequence drop. A key failure is covered by the choice of state at H and
       the judgement at D against the K header's final result.
   * - 6
     - A header missed at D in the cycle of a fault answer for its page and waited on
       a freed entry for ever.
     - Faulted entries roll back every waiting QP, one a cycle.
     - Resolved differently. The entry stays in the miss table through its broadcast
       cycle, so a header compared then takes the fault, and one registered as waiting
       a cycle earlier takes it from the broadcast. The commit unit then rolls back
       each QP in turn.

The message model's first run also showed that after a rollback the expected PSN can
fall below one already reported as a gap, so a gap is reported once for each expected
PSN, not once between acceptances. The RTL does this, because a rollback sets or clears
the gap flag with its own event. In the pipeline model a one-entry write buffer with
the beat-0 hold still overflows, while a two-entry buffer without the hold does not at
three packets. The hold was planned for a run of ICRC failures on two-beat packets of
alternating QPs, which needs three SRAM accesses every two cycles, and a three-packet
model cannot reach that run. In the RTL a rollback waits for an empty buffer instead.
