=============================
Marquetry-WPE design review
=============================

The plan was reviewed before any design work, and every fault was shown by a failing
case and accepted. A second review gave six further cases, which take precedence where
they change an earlier fix.

Bench runs named below are ``+test=`` runs of the top-level testbench, and the Result
column comes from the run that closes each row. The bench rows were first closed on
the RTL of commit dd8491d, and `Testbench results`_ gives the latest bench results.
The findings and results of the two ordering models are given in
*Marquetry-WPE specification*, section Ordering models.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - MTU 2,048 at VA 0x7000_0C00. Bytes from 0x7000_1000 on used the first page's
       frame and went to the wrong page.
     - high
     - Second translation read at D for a payload that crosses 4 KB, compared at K. A
       miss on either page blocks the QP.
     - ``xlat``
     - pass
   * - R2
     - A 2,048-byte Only at VA offset 0x10 releases five writes. With one descriptor per
       push, the last entered the crossing at cycle 10 while the figure read 6.
     - high
     - Closed writes become write records. A commit pushes one entry naming up to
       five records, and the figure is taken at that push.
     - ``workload``
     - pass, 8 cycles
   * - R3
     - An unaligned 2,048-byte packet holds 65 rows, so the row-pressure rule flushed
       every open window and nothing merged.
     - high
     - Close for row pressure only below 16 free rows, least recently used idle write
       first. ``s_axis_tready`` falls only on an empty free list.
     - ``coalesce``
     - pass
   * - R4
     - Eight QPs in round robin at MTU 1,024 from offset 0x100. Each packet evicted
       another window, and every window left as two 256-byte writes.
     - high
     - A slot is freed when its write closes, and the write waits as one of 16
       records.
     - ``coalesce``
     - pass
   * - R5
     - A (PSN 10) failed its ICRC while B (PSN 11) was at D. B's entry was written
       after the rollback, B survived, and A's retransmission was dropped as a
       duplicate.
     - high
     - The ICRC result is posted into the in-flight entry. A younger header of the QP
       at D or K in that cycle is dropped and its write-back suppressed.
     - pipeline model, ``icrc``
     - pass
   * - R6
     - A host reset zeroed the freed-row write pointer at 9. The core saw it before the
       reset status and pushed 23 stale rows onto the free list.
     - high
     - The side entering reset freezes until the peer has seen the reset and frozen,
       and then both clear. The minimum reset lengths include the exchange.
     - ``reset_core``, ``reset_host``, ``reset_apb``
     - pass
   * - R7
     - Tag 3 for page P1 was outstanding at a core reset. A new miss on P2 reused tag 3
       and the old answer filled P2 with P1's frame.
     - high
     - Busy tags survive a core reset alone. Their late answers are discarded and
       counted.
     - ``reset_core``
     - pass
   * - R8
     - A 4,096-byte packet at VA 16 mod 32 needs 129 rows and stopped the port for
       good.
     - high
     - MTU register capped at 2,048, checked at H before the packet takes a row.
       Second review case 5 replaced the drop of a packet whose ``tlast`` disagrees
       with its IP length.
     - ``malformed``
     - pass
   * - R9
     - A header of QP 5 read its context at I, an APB disable was written in the next
       idle cycle, and the header's write-back restored the old context.
     - medium
     - An APB context access travels the header pipeline and applies to every header
       whose I follows it. The pipeline model added that it also supersedes later
       rollbacks of older packets.
     - pipeline model, ``apb``
     - pass
   * - R10
     - Four buffer macros stacked are 138.4 um with halos against a 137.7 um core, and
       the plan crossed them on vertical layers.
     - high
     - Two stacks of two, one on each edge, offset by at least 10 um. Signals cross
       the macros on M6.
     - Floorplan check on the placed database (``make check-floorplan``)
     - pass in CI. The routed layouts of b1caee5, c1dbae0 and 7998425 have no overflow
       and no router violations, and sign-off passed placement, macros and routing on
       the last two.
   * - R11
     - An RVT gate and select (89 ps) and an LVT tree (300 ps) gave 368 ps of
       insertion.
     - high
     - 20 ps pin to controller, 55 ps SLVT controller and 250 ps SLVT tree, 341 ps with
       derate. Clock pins beside the controllers.
     - ``make tree-trial`` in every mode, and the clock-tree script of ``make signoff``
     - pass. On the signed-off layout of the RTL with 20 write records, ``make
       clock-tree`` reports 0 failed in every mode and corner over every clock pin,
       with the latest clock pin at 336.8 ps in ``func`` and ``capture`` and 333.3 ps
       in ``shift`` at SS (*Layout and sign-off with 20 write records*).
   * - R12
     - In ``shift`` the APB path from a far pin was 70 to 100 ps earlier than the path
       through the core controller.
     - medium
     - Delay the ``scan_clk`` legs of the two earlier trees to within 15 ps of the
       latest tree's mean arrival, and judge skew in ``shift`` over every clock pin.
     - ``make tree-trial`` in ``shift``, and the clock-tree script of ``make signoff``
     - pass. With the legs balanced to the latest tree and the SRAM clock lead
       bounded, the signed-off layout reads 61.5 ps at SS and 47.3 ps at FF over every
       clock pin in ``shift``, and 61.5 ps and 46.0 ps on ``core_clk`` in ``func``
       (*Layout and sign-off with 20 write records*). The earlier flow, with the legs
       delayed toward the core tree only, had read 108.6 ps at SS in ``shift`` on its
       tree trial (*Clock skew over every sink*).
   * - R13
     - A 2,048-byte packet of QP 1 missed and parked 65 rows. The next maximum packet
       of QP 2 stalled for the whole ATU round trip.
     - high
     - Replaced by second review case 3. The cap of 63 rows and its drop are removed,
       and the stall is accepted.
     - pipeline model, ``xlat``
     - pass

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - A record that closed after the commit of its last packet, or one of more than
       five ready records, had no commit to release it, and its rows stayed held.
     - high
     - A record is released at the later of its closing and its last packet's commit.
       More than five ready records take several commit entries.
     - ``coalesce``
     - pass
   * - 2
     - A packet discarded after joining an open write left its bytes and its count in
       the write.
     - high
     - A discard cuts the byte range at the packet's first byte, frees the rows past
       it and leaves the record's count. An empty record is freed without a write.
     - ``icrc``
     - pass
   * - 3
     - The cap of R13 dropped the packets of a blocked QP and rolled it back whenever
       its miss outlasted 63 rows.
     - high
     - No cap. Packets behind a miss are kept, and ``s_axis_tready`` falls when rows
       run out. Replaces the drop of R13.
     - pipeline model, ``xlat``
     - pass
   * - 4
     - A packet already past beat 0 could reach D with no packet table entry, miss
       entry, slot or record left.
     - high
     - Admission hold. Beat 0 of a new packet waits until every admitted packet is sure
       of its resources.
     - ``coalesce``
     - pass
   * - 5
     - ``tlast`` of a long packet comes after H, so a packet whose ``tlast`` disagrees
       with its IP length could not be dropped at H.
     - medium
     - Payload is stored up to the IP length, and a mismatch is an ICRC failure at
       ``tlast``. Changes the fix of R8.
     - ``malformed``
     - pass
   * - 6
     - A host reset between an accepted AW and its last W beat left the interconnect
       waiting for W beats.
     - high
     - Owed AW and W transfers survive a host reset alone and go out with WSTRB 0
       before any new AW.
     - ``reset_host``
     - pass

Review of the first full pass
=============================

These findings come from reading the flow scripts, the run records and the README after
the run recorded in *Second whole sign-off run*, and none had been run when it was
raised. Figures are from the routed run with the M6 reserve unless a row names another
run. A row stays open until a routed layout shows it closed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The tree was estimated on M5 (``set_wire_rc -clock -layer M5``) while nothing
       held the routed clock on M5 and above. Insertion read 404 to 446 ps at the tree
       and 499.9 ps routed, and the worst routed setup path carried 105.9 ps of skew.
     - high
     - Trunk nets estimated and routed on M6 and M7 (``set_wire_rc -clock -layers``,
       ``set_routing_layers -clock M6-M7``). Leaf nets route as signals.
     - *Estimates against extraction on the routed layout*, *Clock trees of the core
       and host domains*, *Core trunk round way0 at global route*
     - pass. The range holds, and the late trunk steps came from M6 overflow over the
       SRAM row, which sent a trunk net round way0 (161.3 um for 84.5 um). With 10% of M6
       reserved instead of 25% the northern trunk nets take 89.5 and 81.5 um at global
       route, as their southern twin. Routed with the reserve, the latest registers
       arrive within 7.4 ps of the placement estimate in every mode (*Routed run with
       the M6 reserve*).
   * - C2
     - Insertion above 350 ps in every mode, skew 96.5 ps in ``func`` and 132.5 ps in
       ``shift``, port spread 59.5 ps on ``core_clk``. ``host_clk`` read 326 to 392 ps
       for 1,324 sinks.
     - high
     - H-tree of BUFx24 trunk buffers over each domain's registers, taps sized by load,
       BUFx16f leaves of at most 40 registers, SRAM clocks on their own buffers above the
       leaves. Derived in the specification, section Clocking. Core clock pins moved below
       the centre of the H.
     - *Clock trees of the core and host domains*, ``make clock-tree``
     - pass. The signed-off layout reads skew over every clock pin of 61.5 ps on
       ``core_clk`` (275.3 to 336.8 ps), 43.6 ps on ``host_clk`` and 61.5 ps on
       ``scan_clk`` in ``shift`` at SS, SRAM clocks included, and sign-off's
       ``clocks`` passes with 49.6 ps of clock-pin slew at TT (*Layout and
       sign-off with 20 write records*). Leaves are bounded to a 45 um span, which
       took the slowest leaf from 61.6 to 32.3 ps at TT on the tree trial's estimate
       (*Clock leaf span*).
   * - C3
     - The controllers were moved beside their pins only after detailed placement, so
       global placement and the CI floorplan check saw another block.
     - medium
     - Controllers and clock port buffers placed and fixed in the tap step.
     - *Floorplan and outline*, floorplan check in CI
     - pass, 2.63 and 2.60 um, fixed
   * - C4
     - No repair between the tree and sign-off. The flow read +0.6 ps and sign-off
       -300.9 ps, with 735 slew pins and a 27.6 fF driver.
     - high
     - Repair of slew, capacitance, setup and hold on the global-route estimate, with
       layer values fitted to the extraction and a 45 ps setup margin, before one full
       detailed route.
     - *Estimates against extraction on the routed layout*, *Setup on the global-route
       estimate*
     - pass. On the signed-off layout of the RTL with 20 write records, sign-off reads
       +16.1 ps of setup at SS and no slew or capacitance miss (worst slew 287.7 ps at
       FF), after a second slew repair at the end of the global-route stage with a 30%
       margin, threshold-voltage swaps in the ECO stage, and the ECO stage's slew
       splits, which handed the far loads of 8 nets to 12 buffers where the routed wire
       gave up to 374.3 ps (*Layout and sign-off with 20 write records*). With the M6 reserve the repair took the global-route estimate
       from -83.0 to -1.5 ps, and sign-off of the routed layout reads -6.7 ps (25
       endpoints, TNS -78.6 ps) against -300.9 ps, with no slew or capacitance miss
       (*Routed run with the M6 reserve*). The ECO stage works on the residue. Its full
       route on the guides moved the fill select's long nets, which no edit touched, by
       about 20 ps (-4.8 ps and -26.6 ps on the same path in two ECOs). The incremental
       global route had taken the wires off the nets of every swapped cell. With the
       swaps outside it and no net changed, sign-off's ``slack`` reads +7.5 ps at SS and
       +0.9 ps of hold at FF on the swap-only ECO layout, which the other checks have
       not read (*ECO on the routed layout with the M6 reserve*).
   * - C5
     - Hold repair stopped at its 2.5% cap with -26 to -44 ps left, mostly into the write
       data of ``u_buf_sram1``, and -12 ps on scan inputs.
     - high
     - SRAM clocks taken off the register leaves and driven from buffers above them, so
       each SRAM clock comes early against its launching flops. Hold repair again at
       global route on the routed estimate.
     - *Hold at the SRAM inputs and scan inputs*
     - pass. Sign-off of the signed-off layout of the RTL with 20 write records reads
       +1.55 ps at FF in every mode (a scan connection) and +9.8 ps at SS (*Layout and
       sign-off with 20 write records*). Sign-off of the routed layout with the M6 reserve reads
       +1.1 ps at FF and +13.5 ps at SS in every mode, with no cap reached at global
       route, and +0.9 ps at FF on the swap-only ECO layout. A tree-step repair of the
       misses without margin first, which ended at +3.06 ps with 3,068 hold cells
       against 8,595 (*Hold at the SRAM inputs and scan inputs*), ran to global route
       only and was taken back out.
   * - C6
     - Gray pointers from ``host_clk`` to ``core_clk`` were bounded by 941 ps, longer than
       the source's 888 ps period.
     - medium
     - Every Gray pointer bounded by the shorter of the two periods, with the reason
       beside it.
     - ``crossings`` check, *Setup on the global-route estimate*
     - pass. ``sdc`` and ``exceptions`` passed on the placed database, and
       ``crossings`` passed 13 of 13 on the tree database.
   * - C7
     - 6,582 registers failed the ``rtl`` check. With arrays mapped first and ``-nofsm``,
       one register remained, and a trial read -80.9 ps at placement.
     - medium
     - Settings in the flow, lane 0 of ``u_ingress.last_keep`` a constant. The -80.9 ps
       was traced to header paths and placement variance, not to the settings.
     - *RTL comparison of the netlist*, ``rtl`` check
     - pass on the routed netlist of c10d0d1. 71,041 of 71,067 compare points are
       proved and the rest pass on random runs.
   * - C8
     - ``host_clk`` fell from -0.1 to -34.2 ps at placement, ``m_axi_wready`` into
       ``u_host.m_axi_wdata``.
     - medium
     - ``m_axi_wready`` joins the port register enable in one kit cell behind a wrapper
       (``wpe_late_enable``), so synthesis cannot bury it.
     - *Write ready into the host port registers*
     - pass on the swap-only ECO layout, read by ``slack`` alone. It passed at placement
       (``host_clk`` +2.3 ps). Routed with the M6 reserve, ``m_axi_wready`` into
       ``u_host.m_axi_wdata`` was the worst setup miss at SS (-6.7 ps), and with its
       logic swapped to SLVT it is the worst path at +7.5 ps (*ECO on the routed layout
       with the M6 reserve*).

Testbench results
=================

Results are from the sign-off function checks (``lock``, ``design``, ``bench``,
``coverage``, ``mutants``) on the RTL and bench of c62f8c3, which has 20 write records
(*Write records on the workload*), with the bench that followed it: every run passes,
lines 98.855% and branches 98.417% are covered, and the mutant draws catch 29 of 30 and
20 of 20 (*Mutants*). ``make workload-streams`` runs the workload over 16 random streams of the same RTL: ``ingress_beat_pct`` is 99.99
in each. LATENCY_MAX reads 8 in 15 of them and 21 in one, where an entry waited in front
of the commit crossing while it was full behind 16-beat bursts; the latency target
leaves that wait out.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it drives
     - Result
   * - ``workload``
     - Sustained traffic of 8 QPs with preloaded pages, MTU 2,048, over a window of
       12,000 core cycles; fails below 99.9
     - pass, ``ingress_beat_pct`` 99.99, ``commit_latency_max_cycles`` 8
   * - ``icrc``
     - ICRC failures at every offset, with the next header of the QP at each distance
       behind
     - pass
   * - ``sequence``
     - Gaps, duplicates, PSN wrap, events and lost events, abandoned messages
     - pass
   * - ``keys``
     - Key and length violations
     - pass
   * - ``xlat``
     - Page crossings, merged misses, 16 misses outstanding, faults, an invalidation
       against a pending fill, and a slow ATU with maximum packets
     - pass
   * - ``malformed``
     - Malformed and oversize packets, and ``tlast`` off the IP length
     - pass
   * - ``coalesce``
     - Interleaved messages, back-to-back maximum packets, small packets behind a
       miss, an idle close after commit, rows dropped by a rollback, a maximum
       packet admitted while write records are short, write records run out with rows
       free, a stream of 4-byte packets in windows of their own (at least 90% of the
       cycles), a pressure close that must take the least recently used write first,
       and packets without payload
     - pass. The 2,048-byte packet now waits at its first beat until its records are
       spare, and a Last without payload closes its message's write.
   * - ``apb``
     - Indirect access to all four tables, context writes against traffic and against
       back-to-back two-beat packets, the context write buffer filled, unmapped
       addresses and accesses to a domain in reset
     - pass. A context access waits at most 16 cycles for its bubble.
   * - ``reset_core``
     - Core reset in mid-traffic with 16 misses outstanding
     - pass
   * - ``reset_host``
     - Host reset in mid-burst and with an AW waiting
     - pass
   * - ``reset_apb``
     - APB reset during an access, and all three resets together at the minimum
       length
     - pass
   * - ``random``
     - Random traffic on 12 QPs with random ready on the AW, W, ATU and event ports
     - pass

The tree trials are recorded in *Clock tree trial*, the first routed layout in *First
routed layout*, and the whole sign-off runs in *First whole sign-off run* and *Second
whole sign-off run*.
