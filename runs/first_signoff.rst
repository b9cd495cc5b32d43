First whole sign-off run
========================

The RTL of commit c1dbae0 (all units after the first timing rework, six slots) was taken
from global placement to GDS with the flow of that commit at 8 threads, and ``make
signoff`` then ran the whole sign-off command in ``func``, ``shift`` and ``capture``
and the project's own layout and netlist checks on the result. The verdict was SIGNOFF
FAIL. Every failed check failed only because its row in ``signoff/pending`` still said
that no routed layout existed, so those rows are removed. The open checks are listed
below and stand in ``signoff/pending`` with their figures.

Flow
----

==========================  ========================================================
Stage                       Result
==========================  ========================================================
Resize to detail placement  4 min 25 s
Tree and hold repair        13 min 38 s; setup -256.0 ps, hold -33.0 ps (flow's estimate)
Hold repair                 stopped at its cap of 2% with 3,125 buffers (RSZ-0060)
Global route                12 min 34 s, no overflow on any layer
Detailed route              1 h 3 min (25.7 GB), 55,649 violations in the first pass, 0 after five
Antennas                    0 violations
Fill, report and GDS        10 min 21 s
==========================  ========================================================

The routed block has 159,324 cells and 9 macros (``tests/layout/cell_mix.tcl``). The
die is 283.500 by 189.000 um (53,581.5 um2) and the core 279.180 by 184.680 um
(51,559.0 um2). Starting utilization is 50.4% at the floorplan, against the 52% that
set the outline, and 54.4% at the end. SLVT cells are 6.3% of all.

Sign-off
--------

The run took 85 minutes at 6 jobs. Lock, design, size and goals passed. Placement,
macros, grid, routing, antenna, LVS, corners, sdc, constrained, exceptions, equiv, power
and parasitics passed apart from their stale pending rows, the last four in a second run
(below). The rest is open:

============  ==============================================================================
Check         Figure
============  ==============================================================================
slack         setup -312.3 ps at SS in ``func`` and ``capture`` (3,789 of 45,730 endpoints),
              from ``u_commit.commit_entry`` into ``u_coalescer.slot_close_request``; hold
              -52.2 ps at FF (685 endpoints in ``func``, 757 in ``shift``, mostly scan
              inputs such as ``u_xlat.xlat_req_key[7]/SI``); output setup -56.0 ps into
              ``m_axi_wvalid`` from the host reset synchronizer
electrical    528 pins over the 320 ps slew limit at SS, the worst 663.5 ps on the scan
              enables of ``u_regs.host_high``; one output at 25.8 fF against 23.04 fF
clocks        the ``core_clk`` and ``host_clk`` ports drive the controllers' seven registers
              with no buffer; port registers up to 59.7 ps from the mean arrival on
              ``core_clk`` (limit 47.05 ps, 42 of 861) and 63.8 ps on ``host_clk`` (limit
              44.4 ps, one register)
ir            static drop 3.69% on VDD (25.8 mV at ``u_buf_sram3``) and 3.57% on VSS (25 mV
              at ``u_buf_sram0``), fed over the 13 M9 pin shapes of each rail (limit 3%)
drc           2 markers of M8.L.1 (minimum feature length) at (12.15, 94.84), in the grid
gatesim       the synthesis and final netlists pass every run but ``coalesce``
rtl           7,073 of 22,193 registers' next states and 48 of 1,151 SRAM inputs differ from
              the RTL, with 1,015 RTL registers unpaired; not traced
structure     ``apb_penable`` is not read
crossings     ``u_return_fifo.w_binary`` and ``r_binary`` match no crossing in the final netlist
bench         the ``coalesce`` records case of this RTL, fixed since
record        no row until a whole run passes
============  ==============================================================================

The first run also stopped in every check that reads the final netlist (rtl,
structure, crossings, equiv, gatesim, power, ir, parasitics), because two ``scan_clk``
leg buffers had the names of their own nets (``scan_leg_apb_clk_int32548``) and Yosys
refuses that. ``flow/scripts/post_cts.tcl`` now names them apart. Those checks were run
a second time with ``--only`` on a copy of the routed database in which only the two
cells were renamed (``_cell`` appended), and the results above and in
``signoff/pending`` come from that second run. Paths that touch the SRAMs rest on their
typical-only models, so those slacks and the power figures are estimates.

Project checks
--------------

``make signoff`` also measured the trees with SPEF at SS and FF in each mode:

=========  =============================  ======================  ===================
Mode       Clock                          Insertion at SS (ps)    Skew, SS / FF (ps)
=========  =============================  ======================  ===================
func       ``core_clk`` (20,790 sinks)    392.9 to 478.2          85.3 / 75.0
func       ``host_clk`` (1,324 sinks)     304.7 to 389.6          84.8 / 73.9
func       ``pclk`` (235 sinks)           162.7 to 196.3          33.6 / 28.6
shift      ``scan_clk`` (22,349 sinks)    392.5 to 477.8          85.3 / 82.7
=========  =============================  ======================  ===================

Insertion is over 350 ps in every domain but ``pclk``, and skew is over 80 ps on both
PLL clocks. The cell-mix script passed. The scan shift simulation flushed all 8 chains
of the final netlist (renamed as above) with no miss. The clock-tree and cell-mix
scripts each failed on their damaged copies (an early flop, 339.8 ps of skew; a third
of the cells swapped to SLVT, 37.5%).

Second tree pass
----------------

A second pass from the same placement built the trees from clusters of 40 sinks within
80 um with BUFx24 and BUFx16f buffers, put a buffer at every clock and scan port and
capped hold repair at 4%. After the tree step the core tree read 339.0 to 406.3 ps at
SS with 64.3 ps of skew over the flops, but hold repair again stopped at its cap (6,124
buffers) with a register-file write input at -27.6 ps, whose SRAM clock pin hangs on a
leaf 50 ps later than the launching flop's. Routed (0 violations after detailed route),
the same tree read worse than the first pass:

==================================  ================  ================
Figure (SS unless named)            First pass        Second pass
==================================  ================  ================
``core_clk`` insertion              392.9 to 478.2    331.8 to 490.1
``core_clk`` skew                   85.3              158.2
``scan_clk`` skew in ``shift``      85.3              173.9
``pclk`` skew                       33.6              97.3
Setup in ``func``                   -312.3            -336.0
Hold at FF in ``func``              -52.2             -113.4
Pins over the slew limit            528               676
==================================  ================  ================

The tree-step estimate gives the clock nets M5 wire resistance. A likely cause, not
traced, is that the larger clusters leave longer leaf wires on the lower layers, which
the routed parasitics show far slower. The
flow keeps the first pass's tree settings, with the port buffers and the 4% hold cap of
the second pass. That combination has not been run to the end yet. The second pass's
sign-off timing comes from ``signoff run --only slack,clocks,electrical`` on its routed
database.
