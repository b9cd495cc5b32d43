Hold at the SRAM inputs and scan inputs
=======================================

On the base layout of 7998425, hold repair after the tree stopped at its cap of 2.5% of
the cells, and sign-off read -44.4 ps at FF, mostly from ``u_coalescer.buf_wdata`` into
the write data of ``u_buf_sram1``, and -12.0 ps at SS on scan inputs of
``u_commit.entry_ppn0``. The kit's SRAMs need about 50 ps of hold at every corner. This
record follows the same full flow run of 7482c29 as the setup record. Figures that touch
the SRAMs rest on their typical-only models and are estimates.

Cause
-----

The tree builder hung the SRAM clock pins on the register leaves, so each SRAM was
clocked with its launching flops or after them, and every write input needed the full
50 ps from delay cells. The buffers then crowded the SRAM pin edges.

Fix
---

The SRAM clock pins come off the trees before they are built, and each is driven by a
buffer of its own beside a trunk buffer above the leaves (three stages on the core tree,
two on the host tree), so the SRAM clock comes ahead of its registers. The tree record
and the specification, section Clocking, give the derivation. Hold is repaired after the
tree within the 2.5% cap, and again on the global-route estimate within 2%.

Results
-------

Clock arrival at the tree step of the run, placement estimate, ``func``:

=======  ========  =================  =================
Corner   Clock     Registers (ps)     SRAM clock pins (ps)
=======  ========  =================  =================
SS       core_clk  305.9 to 339.6     256.8 to 322.9
SS       host_clk  269.9 to 294.9     259.3 to 286.7
FF       core_clk  214.5 to 241.8     184.4 to 249.5
FF       host_clk  186.6 to 210.8     187.7 to 214.7
=======  ========  =================  =================

The earliest SRAM clock comes 49 ps before the earliest register at SS. At FF, though,
the latest SRAM clock comes 7.7 ps after the latest register. Which pin that is was not
read. The SRAM buffers of the key table and the second translation way stand 99.5 and
96.1 um from their branch buffers (``tree:`` lines of the run), the longest of the 13.

The tool's lines from the tree step and from global routing::

  [INFO RSZ-0032] Inserted 3829 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  worst slack min -11.41
  route repair: before repair, setup -177.3 ps (TNS -71825.5 ps), hold -63.7 ps

After the tree's repair, the worst hold endpoint of the flow's mode is the scan input of
``u_ingress.skid_data[194]``, the first flop of chain 0, from the port
``test_scan_in[0]``. Its path already holds two of the repair's buffers around the port
buffer, and the repair added buffers elsewhere for about 2,000 moves while that endpoint
stayed at -11.5 ps. In ``func`` at FF alone, on the same database, the worst endpoints
are scan inputs inside the chains (``u_coalescer.queue_data[2][92]``, -4.7 ps) and
``u_xlat.response_ppn[30]`` (-3.7 ps), and ``host_clk`` passes (+2.6 ps).

The hold repair at global route had not started when these figures were taken. A
session of its own on ``4_cts.odb`` repeated that stage's global route and estimate. In
the flow's mode at FF, the worst hold endpoints are the first stage of
``u_regs.u_core_request_sync`` (-63.8 ps) and scan inputs in the coalescer's chains
(-44.8 to -47.6 ps). The path into ``u_coalescer.entry_offset[10][0]`` shows the cause::

  launch   core_tree_1_3_0 -> core_tree_2_13_0   27.2   clock pin at 200.4
  capture  core_tree_1_1_1 -> core_tree_2_7_1    81.0   clock pin at 284.5
  slack                                                 -47.6

Two registers of the same unit are clocked 84 ps apart at FF, because one trunk net of
the H takes three times as long on the global-route estimate as its twin. The placement
estimate, on which the repair after the tree works, sees the H balanced.

Repair after the tree, traced
-----------------------------

The run of c10d0d1 again ended its hold repair after the tree at the cap, at -10.3 ps on
``u_return_fifo.u_read_to_write.stage[0]``. Sessions on its ``4_cts.odb`` with the
repair's debug output show why. In this build one iteration of the repair is one visit
to one endpoint, and the endpoints are sorted once a pass. With the 20 ps margin the
first pass held 18,624 endpoints, most of them already between 0 and 20 ps, and it never
ended (visit 7,160 was the last). ``stage[0]`` was visited once, took two buffers and
stayed at -10.3 ps; after visit 2,490 only endpoints within the margin got buffers,
which cannot move the negative slack::

  [INFO RSZ-0046] Found 18624 endpoints with hold violations.
   6370 |       0 |    2984 |  ...  | -10.299 | -208.800 | u_return_fifo.u_read_to_write.stage[0]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

The cap also counts wrong. The buffer count starts again from zero whenever the repair
undoes a move, so ``Inserted 3774 hold buffers`` counts only since the last undo, while
the database holds 8,595 cells named ``hold*``, 5.7% of the cells. Setup did not block the
repair: a new call fixed ``stage[0]`` at its first visit (setup slack 749.8 ps there).

The misses on that database, one mode and corner a session (below 0 ps, no margin):

===========  ==========  ===================  =================  ============  =========
Mode         Corner      Scan inputs          Synchronizers      Others        TNS
===========  ==========  ===================  =================  ============  =========
``func``     FF          88, worst -8.3 ps    none               10, -2.9 ps   -175.6 ps
``shift``    FF          90, worst -8.3 ps    4, worst -9.8 ps   1, -13.0 ps   -206.5 ps
``capture``  FF          88, worst -8.3 ps    none               10, -2.9 ps   -175.6 ps
``shift``    SS          none                 none               1, -1.5 ps    -1.5 ps
===========  ==========  ===================  =================  ============  =========

``func`` and ``capture`` pass at SS, and no SRAM input misses (the nearest is the key
table's write data at +7.0 ps at FF). The scan inputs are direct links between distant
leaves, for example into ``u_coalescer.queue_data[2][174]``, launched at 177.5 ps and
captured at 216.0 ps at FF. The kit's scan flop checks hold on SI whatever the scan
enable, so they fail in every mode. In ``shift`` the scan_clk leg into ``u_occ_host``
reaches the host root at 58.6 ps at FF against 25.5 ps for the core, because the leg
script adds delay only and judges at SS. That makes the synchronizer misses and the miss
from ``m_axi_wready`` into ``u_host.cnt_beats`` (-13.0 ps).

Two fixes were tried in such sessions:

================================  =======================================  =============================================
Fix                               Before                                   After
================================  =======================================  =============================================
Hold repair without margin first  flow's mode -10.3 ps, TNS -201.6 ps      +0.02 ps with 103 buffers in one pass
                                  FF misses 98, 95 and 98                  1, 0 and 1 (``func``, ``shift``, ``capture``)
Host leg on its own BUFx16f       host root 58.6 ps at FF                  49.4 ps
and one BUFx2 on the APB leg      ``stage[0]`` -9.8 ps in ``shift`` at FF  +2.4 ps
================================  =======================================  =============================================

Neither is in the flow yet. The first needs a second pass with a small margin (about
5 ps), because ``xlat_rsp_ppn[33]`` stays at -0.07 ps at FF. The second must keep the
APB leg apart: sizing up the shared leg driver moved the APB leg 9 ps earlier and opened
``u_regs.u_core_request_sync.stage[0]`` at -6.2 ps.

At global route
---------------

On the global-route estimate of c10d0d1 the hold repair stopped with misses left
(RSZ-0064), after 383 buffers, at -51.7 ps on ``u_host.burst_rows[0][101]/SI``. With the
M6 reserve (116e5aa) the same stage started at -21.3 ps and ended within its margin::

  [INFO RSZ-0046] Found 741 endpoints with hold violations.
  route repair: after hold repair, setup -1.5 ps (TNS -1.5 ps), hold 5.6 ps

Repair without margin in the flow
---------------------------------

The tree step now repairs the misses first, without margin, and then passes once more
with a margin of 5 ps instead of 20 ps, still capped at 2.5% of the cells (99484e5). A run
of that flow repeated the tree step and global route on the placement of the run of
c10d0d1, at 6 threads::

  worst slack max 0.08
  repair: hold repair without margin added 1953 cells
  worst slack min 0.00
  [INFO RSZ-0046] Found 1174 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1115 hold buffers.
  worst slack min 3.06
  route repair: before repair, setup -55.8 ps (TNS -21202.2 ps), hold -6.7 ps
  route repair: after hold repair, setup -5.7 ps (TNS -7.4 ps), hold 7.3 ps

The tree step took 50 min 30 s instead of 1 h 6 min, ended with hold at +3.06 ps instead
of -10.3 ps, and left 3,068 hold cells instead of 8,595. Global route then started at
-6.7 ps instead of -21.3 ps. Its own hold pass, however, found 2,395 endpoints within its
10 ps margin instead of 741, visited them one by one, and added 1,735 buffers, so the
stage took 2 h 18 min against 1 h 43 min. In all, the run holds 4,803 hold cells
against about 9,500. Setup on the global-route estimate ended at -5.7 ps against -1.5 ps.
This run has not been routed.

Before and after
----------------

=====================================  ========================  ==============  ========================  ======================  =======================
Figure                                 Second sign-off run       Run of 7482c29  Run of c10d0d1            M6 reserve (116e5aa)    Without margin (99484e5)
=====================================  ========================  ==============  ========================  ======================  =======================
Hold cells after the tree              3,891 (cap)               3,829 (cap)     8,595 (cap)               as c10d0d1              3,068, no cap
After the tree's repair, flow's mode   not recorded              -11.4 ps        -10.3 ps                  as c10d0d1              +3.06 ps
Global route, before repair            not measured              -63.7 ps        -62.3 ps                  -21.3 ps                -6.7 ps
Global route, after repair             none                      not reached     -51.7 ps                  +5.6 ps (881 buffers)   +7.3 ps (1,735 buffers)
Sign-off, FF                           -44.4 ps (276 endpoints)  not routed      -41.8 ps (60 endpoints)   +1.1 ps                 not routed
Sign-off, SS                           -12.0 ps                  not routed      -10.0 ps (4 endpoints)    +13.5 ps                not routed
=====================================  ========================  ==============  ========================  ======================  =======================

The last column uses the M6 reserve as well. With the reserve, routed hold passes in every
mode at SS, TT and FF (*Routed run with the M6 reserve*).

What was not checked
--------------------

- The repair without margin has run to global route only. Its routed hold and setup
  are not known, and its hold pass at global route still visits every endpoint within
  the margin.
- The host scan_clk leg on its own driver was tried only on the tree database and is not
  in the flow.
- The SRAM clock buffers of the key table and the second translation way were not moved
  nearer their macros.
