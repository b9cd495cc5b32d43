Second whole sign-off run
=========================

The frozen RTL of commit 7998425 was taken from synthesis to GDS with the flow of commit
b300d7e at 8 threads (``make``), and the whole sign-off command then ran in ``func``,
``shift`` and ``capture`` at 12 jobs, with the project's clock-tree, cell-mix and
netlist scripts beside it. The flow differs from the first run in three ways. Setup is
repaired after the tree, hold repair is capped at 2.5% of the cells, and every clock and
scan port has a buffer beside its pin. The verdict is SIGNOFF FAIL.

Flow
----

==========================  ===========================================================
Stage                       Result
==========================  ===========================================================
Synthesis                   148,756 cells
Global placement            ``core_clk`` -39.7 ps, ``host_clk`` -0.1 ps, ideal clocks
                            (``runs/freeze_placement.rst``)
Tree, setup and hold        1 h 15 min. Setup -62.6 ps after the tree, +0.7 ps after setup
                            repair and +0.6 ps after hold repair (flow's estimate). Hold
                            repair stopped at its cap with 3,891 buffers and -26.4 ps left
Global route                14 min 11 s, no overflow on any layer
Detailed route              1 h 5 min (26.3 GB), 62,818 violations in the first pass, 0 at
                            the end; 1,162,653 um of wire
Antennas                    0 violations
Fill, report and GDS        about 10 min
==========================  ===========================================================

The routed block has 165,997 cells and 9 macros (``tests/layout/cell_mix.tcl``). The
die is 286.362 by 190.890 um (54,663.6 um2) and the core 282.042 by 186.570 um
(52,620.6 um2). Starting utilization is 50.3% at the floorplan and 54.9% at the end.
SLVT cells are 5.9% of all.

Sign-off
--------

The run took 72 minutes at 12 jobs. Lock, design, bench, coverage, mutants, size,
equiv, placement, grid, macros, routing, lvs, power, parasitics, corners, sdc,
constrained, exceptions and goals passed. Structure, crossings and gatesim passed apart
from their stale pending rows, which are now removed: ``apb_penable`` is read, the return
FIFO's crossing names match, and both netlists pass every bench run. Coverage is 98.62% of
lines and 98.05% of branches, and mutants are 90% (27 of 30) over all modules and 85% in
control. The rest is open and stands in ``signoff/pending``:

============  ==============================================================================
Check         Figure
============  ==============================================================================
slack         setup -300.9 ps at SS in ``func`` and ``capture`` (2,355 of 47,092 endpoints),
              from ``u_xlat.compare_vpn`` into ``u_xlat.result_ppn``; hold -44.4 ps at FF
              (276 endpoints in ``func``, 380 in ``shift``), from ``u_coalescer.buf_wdata``
              into the write data of ``u_buf_sram1``; -12.0 ps at SS on scan inputs. The
              output setup into ``m_axi_wvalid`` of the first run now passes
electrical    735 pins over the 320 ps slew limit at SS, the worst 684.4 ps; one driver at
              27.6 fF against 23.04 fF. Every switching port now has a buffer
clocks        registers on ``core_clk`` port paths up to 59.5 ps from the mean arrival
              (limit 47.05 ps, 22 of 861); one synchronizer clock pin at 100.6 ps of slew at
              TT (limit 60 ps). The clock ports are buffered and ``host_clk`` passes
ir            static drop 3.59% on VDD and 3.86% on VSS (limit 3%), an estimate
drc           6 markers of M8.L.1 in the power grid at x = 12.15 um
rtl           6,582 of 22,630 registers and 44 SRAM inputs differ from the RTL, traced to
              array words and a state register renamed by synthesis
record        no row until a whole run passes
============  ==============================================================================

Power at TT is 140.6 mW, an estimate since it rests on the typical-only SRAM models.

Project checks
--------------

The clock-tree script measured, with the flow's SPEF at SS and FF:

=========  =============================  ======================  ===================
Mode       Clock                          Insertion at SS (ps)    Skew, SS / FF (ps)
=========  =============================  ======================  ===================
func       ``core_clk`` (21,471 sinks)    403.4 to 499.9          96.5 / 85.4
func       ``host_clk`` (1,324 sinks)     325.8 to 392.3          66.5 / 55.4
func       ``pclk`` (235 sinks)           168.7 to 182.6          13.8 / 12.8
shift      ``scan_clk`` (23,030 sinks)    364.4 to 496.9          132.5 / 97.7
=========  =============================  ======================  ===================

The controllers' outputs are at 96.8 ps on ``core_clk`` and 98.1 ps on ``host_clk`` at SS,
about 22 ps later than in the first run because of the port buffers. Against the first
run, skew fell on ``host_clk`` (84.8 to 66.5 ps) and ``pclk`` and rose on ``core_clk``
(85.3 to 96.5 ps) and in ``shift`` (85.3 to 132.5 ps). The cell-mix script passed, and the
scan shift, four-state and capture simulations passed on the final netlist.

Setup
-----

The worst setup path runs from ``u_xlat.compare_vpn[4]`` through the VPN compare and
the hit select into ``u_xlat.result_ppn[18]``::

  u_xlat.compare_vpn[4]/CLK   arrives 471.9 ps (leaf clkbuf_leaf_704, 82.0 ps in its last buffer)
  u_xlat.result_ppn[18]/D     data at 1,577.0 ps, after XOR2, OR4, OR5, OR4, OR5 and 9 more cells
  u_xlat.result_ppn[18]/CLK   arrives 366.0 ps after its edge (leaf clkbuf_leaf_407)
  slack                       -300.9 ps

The launching flop's clock arrives 105.9 ps after the capturing flop's, and the data
path takes 1,105 ps against the 941 ps period. Its OR gates drive 14.9 to 21.6 fF of
routed wire. The flow's estimate after the tree read +0.6 ps for the whole block, so its
placement parasitics miss both the routed wire load and the routed clock skew by about
300 ps on this path. Setup repair on routed parasitics (at global route or in the ECO)
and a flatter compare are the next steps, neither of which has run.

What did not run
----------------

The ECO stage (``make eco``) was not run on this layout, since its detailed route needs
21 to 26 GB and the sign-off run held about 20 GB at the time. The RTL-comparison
settings of ``runs/rtl_comparison.rst`` are not in this layout, so the ``rtl`` check
still finds the renamed array words.
