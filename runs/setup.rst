Setup on the global-route estimate
==================================

The second whole sign-off run read +0.6 ps of setup in the flow after the tree and
-300.9 ps at sign-off, because nothing repaired setup, slew or capacitance between the
tree and the extraction (``SKIP_INCREMENTAL_REPAIR = 1``). This record follows the full
flow run of 7482c29 (``make all`` at ``NUM_CORES=8`` in a clean checkout, later stages at
``NUM_CORES=14``) through the repair that now runs on the global-route estimate.
Figures that touch the SRAMs rest on their typical-only models and are estimates.

Cause
-----

The run record *Estimates against extraction on the routed layout* timed the worst 100
paths of the base layout of 7998425 on three sources of parasitics. The placement
estimate was 271.0 ps optimistic on average, because its Steiner trees are short of the
routed wire, and no per-unit value mends that. The global-route estimate followed the
extraction (r 0.81), and with layer values fitted to the extraction it was at most
44.5 ps optimistic (r 0.91).

Fix
---

``flow/scripts/route_repair.tcl`` runs after global routing. It reads the constraints
with the tree built, sets the fitted layer values, and repairs slew and capacitance,
then setup, then hold, each within a cap, with an incremental global route after each
step. The setup margin is 45 ps. The run showed that the repair makes 10 to 25
iterations a minute at this size, at most one endpoint each, so it works on the worst
15% of the endpoints below the margin rather than half of them.

The tool's lines::

  worst slack max -83.84            (after the tree, placement estimate, before repair)
  worst slack max 0.41              (after the tree's setup and hold repair)
  [INFO GRT-0096] Final congestion report ... Total 28.46% ... 0 / 0 / 0
  route repair: before repair, setup -177.3 ps (TNS -71825.5 ps), hold -63.7 ps
  route repair: after slew and capacitance repair, setup -177.3 ps (TNS -66223.0 ps), hold -63.7 ps
  [INFO RSZ-0094] Found 4671 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 700 out of 4671 (15.00%) violating endpoints...

The worst endpoint before repair was ``u_xlat.u_xlat_way1.u_macro/addr_in[1]``, which
the first moves mended. The setup repair ended after 2,200 iterations and about two and
a half hours, short of the margin (RSZ-0062), with ``u_buf_sram2.u_macro/ren_in`` last at
-10.1 ps on its own estimate. After the incremental global route that follows it, the
stage printed::

  route repair: after setup repair, setup -22.2 ps (TNS -44.8 ps), hold -63.7 ps
  [INFO RSZ-0046] Found 1160 endpoints with hold violations.

That run was stopped during the hold repair that follows, before the detailed route.

Worst paths at global route
---------------------------

The stage's database is written only after its repair, so the paths were read in a
session of their own on ``4_cts.odb`` of the run. It repeats the stage's global route and
its estimate with the fitted values, and reads the same -177.30 ps of setup and
-63.75 ps of hold. The worst setup endpoints are the address of both translation ways
(-177.3 and -135.9 ps), ``u_coalescer.drain_rows`` (-133.2 ps) and the write data of
``u_xlat_way1`` (-110.8 ps). The worst path, abridged::

  core_tree_1_1_1/Y (BUFx24)        71.2   219.5
  core_tree_2_6_1/Y (BUFx24)        87.9   307.3
  u_xlat.d_va[0]$_DFFE_PP_/CLK              382.7
  ... 17 cells of the key and VA compare ...
  u_xlat.u_xlat_way1.u_macro/addr_in[1]    1322.4
  capture: core_tree_1_1_0/Y (BUFx24)      1130.8
           core_tree_sram_12/Y (BUFx16f)   1155.8   42.5 fF
           u_xlat.u_xlat_way1.u_macro/clk  1202.6   slew 118.3
  slack                                    -177.3

Two clock effects make most of it. The SRAM clock comes from a buffer three stages above
the leaves and reaches the way at 261.6 ps, 121 ps before the launching register at
382.7 ps. That offset was planned to give the SRAM inputs their 50 ps of hold, but on the
ways' address path it costs the same amount of setup. The buffer also drives 96 um of
wire to the macro, and the clock pin sees 118.3 ps of slew. The launching register is
reached at 382.7 ps, where the placement estimate gave 339.6 ps at most: the trunk net
from ``core_tree_1_1_1`` to ``core_tree_2_6_1`` takes 87.9 ps here against about 40 ps
on the placement estimate. The next path, ``u_xlat.fill_entry`` into ``u_xlat.fill_way``
(-86.1 ps), has 20 cells of logic behind a BUFx10 that drives 63 loads, and its launch
comes 50 ps after its capture.

Run of c10d0d1 and the M6 reserve
---------------------------------

The run of c10d0d1 (RTL of 2670e16, ``make route`` at ``NUM_CORES=8``) repeated the
repair at global route with the trees of the leg driver. The setup repair took 50
minutes and 1,051 moves and stopped short of the margin::

  route repair: before repair, setup -142.0 ps (TNS -65246.9 ps), hold -62.3 ps
  [WARNING RSZ-0062] Unable to repair all setup violations.
  route repair: after setup repair, setup -11.6 ps (TNS -227.4 ps), hold -62.3 ps
  route repair: after hold repair, setup -11.6 ps (TNS -231.2 ps), hold -51.7 ps

The trunk record (*Core trunk round way0 at global route*) traced the trunk imbalance to
M6 overflow over the SRAM row. With 10% of M6 reserved instead of 25%
(``route_layers.tcl``, commit 116e5aa), the same tree database went through global route
again, with the same repair settings::

  route layers: M6 reserve 10%
  route repair: before repair, setup -83.0 ps (TNS -24567.3 ps), hold -21.3 ps
  route repair: after setup repair, setup -0.1 ps (TNS -0.1 ps), hold -21.3 ps
  route repair: after hold repair, setup -1.5 ps (TNS -1.5 ps), hold 5.6 ps

The trunk nets of the two northern quarters now take 89.5 and 81.5 um, as their southern
twin (81.5 um), and the clock of ``u_xlat_way1`` takes 104.3 um of wire instead of 197.2.
M6 is 21.3% used and no layer overflows. The setup figures include the 45 ps margin,
so -1.5 ps means 43.5 ps of slack on the estimate.

Before and after
----------------

All at SS in the flow's own mode, which leaves the test controls free.

=================================  =====================  ======================  =====================  =====================
Figure                             Second sign-off run    Run of 7482c29          Run of c10d0d1         M6 reserve (116e5aa)
=================================  =====================  ======================  =====================  =====================
Global placement, ``core_clk``     -39.7 ps               -40.6 ps                as 7482c29             as 7482c29
After the tree, before repair      -62.6 ps               -83.8 ps                -51.2 ps               as c10d0d1
After the tree's repair            +0.7 ps                +0.4 ps                 +0.05 ps               as c10d0d1
Global route, before repair        not measured           -177.3 ps               -142.0 ps              -83.0 ps
Repair at global route             none                   -22.2 ps                -11.6 ps               -1.5 ps
Routed, sign-off                   -300.9 ps              not routed              -47.8 ps               -6.7 ps
=================================  =====================  ======================  =====================  =====================

The placement of the last two columns is that of 4ee9d71, whose synthesis, floorplan
and placement inputs equal those of c10d0d1. The last column reused the tree database of
c10d0d1 from global route on (*Routed run with the M6 reserve*). Its routed layout read
5.2 ps worse than the repair's estimate, so the 45 ps margin held. Sign-off's two misses
are ``u_xlat.fill_entry[0]`` into the write data of ``u_xlat_way1`` and ``m_axi_wready``
into ``u_host.m_axi_wdata`` (25 endpoints, TNS -78.6 ps).

What was not checked
--------------------

- The fitted layer values come from the layout of 7998425, whose tree differs.
- The crossing bounds were judged only by the early sign-off run on the placed database
  of this run (``sdc``, ``constrained`` and ``exceptions`` pass). The ``crossings``
  check ran on its tree database (see below) and not on a routed layout.
