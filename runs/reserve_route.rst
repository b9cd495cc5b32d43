Routed run with the M6 reserve
==============================

The flow of 116e5aa differs from that of c10d0d1 only in its global routing, which keeps
10% of M6 in reserve instead of the platform's 25% (*Core trunk round way0 at global
route*). It continued from the tree database of the run of c10d0d1 (RTL of 2670e16, the
same synthesis, floorplan, placement and tree), through global route with repair at 6
threads, detailed route at 8 threads, fill, the final report and GDS. The whole sign-off
command then ran on ``6_final.odb`` at 8 jobs (``make signoff-run``), and ``make
clock-tree`` measured the routed trees with the flow's SPEF.

Flow
----

========================  ==================================================================
Stage                     Result
========================  ==================================================================
Global route and repair   1 h 43 min, no overflow (26.35% of the resources used, M6 21.27%).
                          Setup -83.0 ps before repair and -1.5 ps after it (45 ps margin),
                          hold -21.3 ps before and +5.6 ps after
Detailed route            1 h 5 min 46 s (25.8 GB), 60,548 violations after the first pass,
                          0 after the seventh; 1,115,717 um of wire; 0 antenna violations
Fill, final report, GDS   about 11 min
========================  ==================================================================

Clock trees
-----------

``make clock-tree`` passed every mode (``clock tree: 0 failed``). Registers apart from the
SRAMs, ps:

=======  ======  ========  ==============  =====  ===========  ========
Mode     Corner  Clock     Insertion       Skew   Port spread  Pin slew
=======  ======  ========  ==============  =====  ===========  ========
func     SS      core_clk  306.5 to 344.9  38.4   8.9          47.1
func     SS      host_clk  261.1 to 299.0  37.9   16.1         78.5
func     SS      pclk      149.1 to 157.9  8.9    4.5          24.1
func     FF      core_clk  217.3 to 248.9  31.6   9.4          44.5
func     FF      host_clk  182.7 to 212.0  29.2   10.4         76.7
shift    SS      scan_clk  279.8 to 326.6  46.8   25.3         78.5
shift    FF      scan_clk  175.5 to 234.9  59.4   40.1         76.7
=======  ======  ========  ==============  =====  ===========  ========

Against the run of c10d0d1, the latest ``core_clk`` register comes 22.8 ps earlier, the
latest ``host_clk`` register 55.8 ps earlier, and skew in ``shift`` falls from 104.5 to
46.8 ps at SS. The SRAM clock pins arrive at 248.3 to 283.4 ps on ``core_clk`` and 248.0
to 265.9 ps on ``host_clk`` at SS, ahead of their registers as planned.

Sign-off
--------

The verdict::

  SIGNOFF FAIL wpe (not signed off): 22 passed; failed: ir, drc, electrical; open: slack,
  clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``ir``, ``drc`` and ``electrical`` failed only on pending rows of the run of c10d0d1 under
which nothing fails any more (``nothing fails under the pending row wpe:electrical: remove
the row``). The checkout of the run had no lock folder beside it, so ``lock`` was not
applicable.

==========  =================================================  ================================================
Check       Run of c10d0d1                                     Run with the M6 reserve
==========  =================================================  ================================================
Setup, SS   -47.8 ps, 106 endpoints, TNS -1,284 ps             -6.7 ps, 25 endpoints, TNS -78.6 ps
Hold        -41.8 ps at FF (60 endpoints), -10.0 ps at SS      +1.1 ps at FF, +13.5 ps at SS, every mode passes
Slew        17 pins over 320 ps at FF                          none (worst 311.2 ps at FF)
Clock slew  34 pins over 60 ps at TT, worst 155.8 ps           23 pins over 60 ps at TT, worst 75.8 ps
IR drop     1.21% VDD, 1.36% VSS                               1.18% VDD, 1.28% VSS (limit 3%, an estimate)
DRC         no marker outside the stock blocks' rules          no marker outside the stock blocks' rules
Power, TT   not read                                           122.8 mW at the workload (an estimate)
==========  =================================================  ================================================

The two setup misses at SS, in ``func`` and ``capture``, are the translation unit's fill
path into the write data of ``u_xlat_way1`` and ``m_axi_wready`` into
``u_host.m_axi_wdata``. On the first, ``u_xlat.fill_entry[0]`` drives about 200 loads
through a chain of five buffers, and the early SRAM clock, which the hold plan sets,
costs the setup side::

  u_xlat.fill_entry[0]$_DFFE_PP_/CLK         0.3237
  place24228 .. place24224 (five buffers)    0.7842
  u_xlat.u_xlat_way1.u_macro/wd_in[71]       1.1432   data arrival time
  core_tree_sram_12/Y                        1.1396
  u_xlat.u_xlat_way1.u_macro/clk             1.1856
                                             -0.0064  slack (VIOLATED)

The worst of the 23 clock pins over the slew limit, ``u_host.aw_next_addr[34]``, hangs on
``host_tree_leaf_15_net``. Among the core and host leaves, the ECO stage found registers
over 60 ps at SS on that leaf alone (24 of its 32 sinks), and it splits them off. Which
leaf each of the other 22 pins hangs on was not read. Every other item
passed: size, placement, structure, design, equiv, bench (18 of 18), coverage,
crossings (13 of 13), grid, lvs, power, gatesim (24 of 24), parasitics, corners,
mutants, rtl, macros, exceptions, constrained, sdc, routing and goals.

Project checks
--------------

The project's own checks then ran on ``6_final.odb`` of this layout as separate targets,
the pulse simulation with delays written by OpenSTA from sign-off's parasitics:

============================  ========================================================
Target                        Result
============================  ========================================================
``make cell-mix``             pass: 160,692 cells, 5.1% SLVT, utilization 53.8% at the
                              end (51.8% at the start)
``make netlist-sims``         pass: scan shift, four-state and capture
``make pulse-sim``            pass: 44 windows at SS and 44 at FF, 0 SDF errors
``make views``                pass in 22 min: GDS, netlist (153,211 cells linked), LEF
                              (907 signal pins, 1,491 M7 obstructions over two tracks
                              each), Liberty at SS and FF, SPEF and the SDC of each
                              mode, each read back
``make layout-bad``           pass: each check failed on its damaged input (clock
                              tree skew 238.7 ps, SLVT 36.7%, a skipped scan flop, an
                              unknown core reset, an open clock gate in the capture
                              and the pulse simulations)
============================  ========================================================

==========  ===============  ====================  ===============  ====================
Corner      Core distortion  Core shortest phase   Host distortion  Host shortest phase
==========  ===============  ====================  ===============  ====================
SS          29.7 ps          440.8 of 470.5 ps     24.3 ps          419.7 of 444.0 ps
FF          14.3 ps          456.2 of 470.5 ps     11.1 ps          432.9 of 444.0 ps
==========  ===============  ====================  ===============  ====================

What did not run
----------------

``make signoff`` did not run as one target from a clean checkout. The ECO stage that
follows is recorded in *ECO on the routed layout with the M6 reserve*.
