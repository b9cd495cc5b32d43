Placement of the frozen RTL
===========================

This run placed the RTL of commit 7998425 with the flow of commit c1ed9c8 at 8 threads
(``make``, global placement stage). Timing is at SS in ``func`` with ideal clocks on the
globally placed database, read by ``flow/scripts/placed_timing.tcl``.

The RTL change since 69aaf71 is in the context unit. The ingress hands it each PSN
source (IPv4, IPv6 at its second beat, and the held PSN) apart from their select. The
context compares each source with K's PSN and selects the result by format and beat, and
that result then selects last between two lookup keys and two VAs built from the other
selects. The register unit also starts an APB access only with PSEL and PENABLE high.

=============================  ===================  ===================
Figure                         69aaf71              7998425
=============================  ===================  ===================
Cells at synthesis             149,064              148,756
core_clk WNS                   -84.8 ps             -39.7 ps
core_clk TNS                   -5,031.9 ps          -4,965.8 ps
core_clk failing endpoints     230                  360
host_clk WNS                   +10.4 ps             -0.1 ps
Utilization at placement       52%                  52%
=============================  ===================  ===================

The paths from ``u_ingress.beat_one`` are gone from the worst list. Both clocks are now
within 5% of their periods (-47 ps on ``core_clk`` and -44 ps on ``host_clk``). The worst
core paths run from ``u_context.w_qp`` through the QP compare into the coalescer's slot
state (-39.7 ps into ``slot_close_request``, 341 of the 360 failing endpoints), and from
``u_coalescer.record_state`` into ``record_rows`` (-37.5 ps). The host clock misses by
0.1 ps from ``m_axi_wready`` into ``u_host.burst_beat``.

Synthesis is 1,244 cells under the size check of 150,000.

A clean-checkout CI run of commit c1124aa (``make ci-flow`` at 8 threads) read the same
figures: -39.7 ps and TNS -4,965.8 ps on ``core_clk`` and -0.1 ps on ``host_clk``. Placed
timing in ``capture`` was not read by the committed script, which reads ``func`` only.
