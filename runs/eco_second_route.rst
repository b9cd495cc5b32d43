ECO on the frozen RTL's layout
==============================

``make eco NUM_CORES=8`` ran ``flow/scripts/eco.tcl`` on the routed layout of the second
whole sign-off run (RTL of 7998425, flow of b300d7e), with the flow's own final SPEF read
at both corners and the flow SDC, in which ``test_mode`` and ``test_scan_en`` are free so
that every mode is repaired at once. The stage repairs slew, then setup, then hold,
legalizes the new and resized cells with every other cell locked, takes the wires off the
nets that changed, and routes them again. Its database became the final one of the
``eco`` flow variant, and its final report and GDS came from the stock flow. The whole
target took 89 min 30 s with the ECO script of commit 2db7ca7.

A whole sign-off run then read the ECO layout (commit 2db7ca7, 11 jobs). Timing improved
on every count, but the incremental route left wire ends that the kit's rule deck fails,
so the stage stays out of the default goal and sign-off still reads the base layout.

Its timing before repair agreed exactly with sign-off on the base layout: setup -300.9 ps
at SS and hold -44.4 ps at FF.

Repair
------

Three runs were needed before the stage reached its route.

* With only ``read_spef``, the resizer had no parasitics source and timed every net that
  it touched on wire load models (EST-0027), which leave the wire out. Nine resizes
  then claimed 114 ps on the worst path. The run was stopped, and placement estimates
  are now made before the SPEF is read, so that touched nets get them.
* Removing the fill cells after the estimate left the estimator with invalid nets, and
  ``repair_design`` stopped with EST-0104. The fill cells now go first.
* Setup repair stopped after about 150 moves with GRT-0703, right after its first
  buffer removal, which joins two routed nets. Buffer removal is now skipped, and a
  repair that stops on an error is started again up to three times. The run below
  needed no restart.

The figures are the script's own, at both corners in the flow mode. Those before
routing time the touched nets on placement estimates.

=============================  =============  ============  =============  =============
Figure                         Before repair  After setup   Before route   After route
=============================  =============  ============  =============  =============
Worst setup at SS              -300.9 ps      -5.4 ps       -5.4 ps        -193.6 ps
Worst hold at SS               -12.0 ps       -12.0 ps      +19.1 ps       +17.6 ps
Worst setup at FF              +109.2 ps      +134.9 ps     +134.9 ps      +121.1 ps
Worst hold at FF               -44.4 ps       -44.4 ps      +10.0 ps       +9.1 ps
Failing setup endpoints        2,502          1             1              187
Failing hold endpoints         382            388           0              0
Slew violations                768            0             0              2
Capacitance violations         1              0             0              0
=============================  =============  ============  =============  =============

``repair_design`` resized 22 cells and inserted 82 buffers on 131 nets, and the script
buffered 19 more nets toward their slow loads. Setup repair took 35 min. It resized 584
cells (110 upsized, 474 swapped to a faster threshold), inserted 12 buffers, cloned 2
gates and swapped pins on 12, and ended with RSZ-0062 at -5.4 ps. Hold repair inserted
990 buffers in 7 min. Legalization moved the new and resized cells by 10.7 um at most
(921.5 um in all) with 157,921 cells locked, and 3,748 nets lost their wires.

Route
-----

The incremental detailed route took 24 min and peaked at 33.2 GB at 8 threads, with
11,061 violations in its first pass and 0 at the end. Antenna check found 0 violations,
so no repair round ran.

Setup after routing
-------------------

Routed setup came out 188 ps worse than the repair had estimated. The worst path is the
same as on the base layout, ``u_xlat.compare_vpn[4]`` to ``u_xlat.result_ppn[18]``, read
on the ECO's extraction at SS::

  u_xlat.compare_vpn[4]/CLK   arrives 469.3 ps (before the ECO 471.9 ps)
  data path                   999.2 ps (before the ECO 1,105.1 ps)
  u_xlat.result_ppn[18]/CLK   arrives 364.1 ps after its edge
  slack                       -193.6 ps (before the ECO -300.9 ps)

The repair upsized two of the OR gates and moved the flop and one AO21 to SLVT, which took
106 ps off the data path. The estimate behind its -5.4 ps, however, came from placement
parasitics on every net that the repair touched, and those under-read the routed wire.
The net from ``place25149`` to the compare's XOR, for example, has 71.6 ps of routed wire
delay and 219 ps of slew at the XOR input. The clock skew of 105 ps between the two flops
is the same as before, because the ECO leaves the tree alone.

Setup repair on global-route parasitics, or a second round of this stage on the ECO's
own extraction, would see those wires. Neither has run.

Sign-off of the ECO layout
--------------------------

The whole sign-off run on the ECO layout gave SIGNOFF FAIL. Against the base layout's run
(``runs/second_signoff.rst``):

=================================  ============================  ==============================
Figure                             Base layout                   ECO layout
=================================  ============================  ==============================
Setup at SS, ``func``/``capture``  -300.9 ps, 2,355 endpoints    -193.6 ps, 189 endpoints
                                                                 (TNS -6,833 ps)
Hold at FF                         -44.4 ps, 276 endpoints in    +9.1 ps in ``func``; -1.7 ps
                                   ``func``, 380 in ``shift``    in ``shift`` and -2.1 ps in
                                                                 ``capture``, 4 endpoints each
                                                                 (``apb_pwdata[7]`` into
                                                                 ``u_regs.ind_index[7]``)
Hold at SS                         -12.0 ps in ``func``          +8.6 ps (worst, in ``shift``)
Slew at SS                         735 pins, worst 684.4 ps      2 pins, worst 320.8 ps
lvs                                pass                          11 wire ends missing from the
                                                                 GDS
drc                                6 markers (M8.L.1)            35,051 V1.M2.EN.2, 4,141
                                                                 M3.S.6, 639 M2.S.6, 29 V1.S.3,
                                                                 4 M4.S.2, 2 M2.S.2, and the
                                                                 same 6 M8.L.1
Cells, utilization, SLVT           165,997, 54.9%, 5.9%          167,102, 55.1%, 6.2%
=================================  ============================  ==============================

Of the 189 setup endpoints, 142 miss by under 50 ps. The rest are the 40 bits of
``u_xlat.result_ppn``, four flags behind the same compare and three SRAM address pins of
the translation unit. The bench, coverage,
mutants, equiv, crossings, gatesim, power, parasitics and corners items passed, as on
the base layout, and so did macros. The items routing, ir, clocks, sdc, constrained and
exceptions had not finished 2 h 15 min into the run, with one constraint audit running at
a time (the one of ``capture`` at SS took 64 min), so they are not reported here. The
clock-tree script read 96.3 ps of skew and 498.4 ps of insertion on ``core_clk`` at SS, as
before, and the cell-mix, scan-shift, four-state and capture checks passed.

Wire ends
---------

The deck markers lie on wires that the ECO did not change as well as on new ones. In the
ECO's DEF such nets are written as one path through their vias, where the base DEF has a
separate segment for each piece (seen on each of the four nets compared at three
markers), so the incremental route rewrote them. At a via inside such a path the M2 ends
without the half-width end extension that the base route's segments had. Over a
1 by 0.6 um window at (216.9, 152.1) the base GDS holds three 9 by 18 nm pieces of M2 that
the ECO GDS lacks, while M1, V1 and M3 agree. Enclosure of V1 by M2 and the corner
spacings then fail all over the die.

The 11 missing wire ends of the lvs item are a second effect of the same route. Eleven
wires end in a collinear stub of 3 nm with a zero extension, such as
``( 200640 * ) ( 200637 * 0 )``, which the database draws to the full extension of the
segment before it while the GDS reader ends the metal at the stub. ``flow/scripts/def_stubs.py``
drops such stubs from the ECO's DEF before the GDS is streamed. Run alone, ``signoff run
--only lvs`` passed on a GDS streamed from the patched DEF (7 of 7 items). The stubs are not
the cause of the deck markers, and that GDS was not given to the drc item.

Next steps
----------

A route that does not rewrite the untouched nets, or a full detailed route on the ECO's
guides with every signal wire taken off, would keep the base route's wire ends. The setup
repair also needs parasitics that see routed wire. Setup and hold repair at global route,
ahead of the one full detailed route, would meet both needs, and it has not been run.
