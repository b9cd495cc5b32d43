Placement of the second timing rework
=====================================

This run placed the RTL of commit 69aaf71 with ``make ci-flow`` at 8 threads. That RTL
adds three changes to c1dbae0: write records claimed from beat 0, the coalescer's
commit read through a registered one-hot select with a record mask per entry, and the
translation unit's second-page and LRU paths moved off the page-crossing test.
Timing is at SS in ``func`` with ideal clocks, on the globally placed database.

=============================  ===================  ===================
Figure                         c1dbae0              69aaf71
=============================  ===================  ===================
Cells at synthesis             146,371              149,064
core_clk WNS                   -230.4 ps            -84.8 ps
core_clk TNS                   -112,870.7 ps        -5,031.9 ps
core_clk failing endpoints     2,098                230
host_clk WNS                   -23.9 ps             +10.4 ps
Utilization at placement       52.5%                52%
=============================  ===================  ===================

No path from the commit entry is among the worst any more. The core clock now misses
by 84.8 ps from ``u_ingress.beat_one`` into the address pins of the key and way SRAMs
and into ``d_va`` of the context and translation units (-53.6 to -84.8 ps, 113
endpoints). These paths were not among the worst before. The ingress's record check now
holds the header advance, and the unit's own synthesis showed its paths into the header
registers about 150 ps longer, but the placed path has not been traced through it. The rest are ``u_xlat.compare_key`` into ``result_ppn`` (-36.5 ps), a
discard into ``u_coalescer.snap_hit`` (-16.7 ps) and ``u_ingress.is_ipv6`` into
``header_claim`` (-15.0 ps). The target of -47 ps is not met.

Synthesis grew by 2,693 cells and is 936 cells under the size check of 150,000.
