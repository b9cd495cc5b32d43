Clock leaf span
===============

The routed layout with the M6 reserve missed the clock-pin slew limit of 60 ps at TT on
one host leaf, ``host_tree_leaf_15_net`` (23 pins, 75.8 ps). The ECO stage's split of
that leaf stopped twice on routing violations (*ECO on the routed layout with the M6
reserve*). This record traces the leaf on the tree and fixes it there.

Both trials ran ``make -o place tree-trial NUM_CORES=4`` on the same placed database,
that of the clean-checkout run of 8aa9bdf (RTL of 2670e16), and then ``make
leaf-report`` on the tree database. The leaf report reads TT with the leaf wires at the
average of M2 to M5, where leaf nets route. The clock-tree check reads SS and FF with
the clock wire on M6 and M7, as the trunk routes.

Cause
-----

The tree step groups each tap's registers into leaves of at most 40 by count alone. The
host tree has two levels below its centre, so each of its taps covers about 45 x 43 um,
and a leaf can take registers from opposite sides of that box. The slowest leaf, without
the span bound::

  leaf                     sinks  span_um reach_um  slew_ps     buffer_at_um
  host_tree_leaf_15_net       31     59.8     32.8     61.6   270.7,75.2
  host_tree_leaf_5_net        32     68.2     46.6     44.2   157.0,155.1
  host_tree_leaf_17_net       33     56.1     28.2     33.7   208.7,147.0
  core_tree_leaf_32_net       37     29.8     17.5     32.3    48.0,33.9

Its registers (``u_host.aw_next_addr``) lie in a column along the east edge and in a
second group 30 um to the west. The buffer sits at their centre, beside the east column,
and the west registers hang at the end of 19.8 fF of wire. The leaf buffer's output
slew is 22.2 ps, and its input slew 17.2 ps, so neither the buffer nor the tap limits it.
Of the 749 leaves, 742 span 45 um or less, and none of them reads more than 32.3 ps.

Fix
---

``leaf_groups`` in ``flow/scripts/clock_tree.tcl`` halves a group also while its clock
pins span more than ``TREE_LEAF_SPAN`` um (width plus height), set to 45. The other
groups are formed exactly as before, so only the 7 wide leaves change, into 24.

Results
-------

=====================================  ==================  ==================
Item                                   Count bound alone   With the 45 um span
=====================================  ==================  ==================
Leaves, core and host                  704 and 45          705 and 61
Slowest leaf at TT, estimate           61.6 ps             32.3 ps
Slowest host leaf at TT, estimate      61.6 ps             25.0 ps
Host clock-pin slew, SS and FF         65.2 and 61.6 ps    29.9 and 23.0 ps
``host_clk`` flops, SS ``func``        266.0 to 292.3 ps   266.0 to 295.4 ps
``host_clk`` flop skew, SS and FF      26.4 and 22.5 ps    29.4 and 23.6 ps
``host_clk`` port registers, SS        within 7.8 ps       within 9.9 ps
``core_clk`` flops, SS ``func``        307.7 to 337.5 ps   306.5 to 337.5 ps
``scan_clk`` flop skew in ``shift``    46.0 and 41.5 ps    50.2 and 42.5 ps
Clock-tree check, every mode           0 failed            0 failed
=====================================  ==================  ==================

The clock-tree check's host slew figures use the M6 and M7 estimate for every clock net,
so they read lower than the leaf report for the same leaf at the slow corner would with
the signal layers.

Clean-checkout run
------------------

``make signoff`` of 70fb299 ran from a fresh clone with an empty ``build/`` at 8 threads.
Its tree step built the same trees as the trial (705 and 61 leaves), and ``make
leaf-report`` on its ``4_cts.odb`` gave the same slowest leaves (32.3 ps, host 25.0 ps).
The stage's own lines, with those of the routed layout with the M6 reserve for
comparison:

=====================================  ======================  ======================
Stage                                  M6 reserve run          Run of 70fb299
=====================================  ======================  ======================
Tree step, after repair                hold -10.3 ps           setup +0.64 ps, hold
                                                               -10.95 ps (RSZ-0060 at
                                                               the 2.5% cap), 47 min
Global route, overflow                 0 (26.35% used)         0 (26.35% used)
Global route, before repair            setup -83.0 ps, hold    setup -144.3 ps, -82.8
                                       -21.3 ps (as recorded)  ps after slew repair,
                                                               hold -22.0 ps
Global route, after repair             setup -1.5 ps, hold     setup +0.9 ps, hold
                                       +5.6 ps, 1 h 43 min     +5.6 ps, 1 h 7 min
=====================================  ======================  ======================

The detailed route took 50 min (25.8 GB) and ended with 0 violations. ``make
leaf-report`` on the routed ``6_final.odb`` with the flow's ``6_final.spef`` reads TT::

  leaf                     sinks  span_um reach_um  slew_ps     buffer_at_um
  core_tree_leaf_648_net      33     35.3     23.7     43.7   222.1,128.7
  core_tree_leaf_32_net       37     29.8     17.5     43.3    48.0,33.9
  core_tree_leaf_696_net      40     15.9      8.7     37.6   252.4,181.6
  host_tree_leaf_49_net       29     33.3     21.5     30.3   244.1,161.1

No leaf reaches 60 ps. The slowest leaf reads 43.7 ps, and the slowest host leaf
30.3 ps, where the routed layout with the M6 reserve read 75.8 ps on its wide host leaf.

The run's ECO stage (``ECO_ROUTE = 0``) then swapped threshold voltages only::

  eco: before repair, slow corner, worst setup -7.4 ps, worst hold 9.0 ps
  eco: before repair, fast corner, worst setup 120.1 ps, worst hold 3.1 ps
  eco: setup swap, 617 cells swapped to SL, 1 swaps undone
  eco: hold swap, 0 cells swapped to L, 0 swaps undone
  eco: after routing, slow corner, worst setup 23.2 ps, worst hold 9.0 ps
  eco: after routing, fast corner, worst setup 121.3 ps, worst hold 3.1 ps
  eco: after routing, 0 setup and 0 hold endpoints failing, 22 slew and 0 capacitance violations

These are the flow's mode, with the test controls free, on the stage's own extraction.
Between the swaps and that extraction the timer read -418.1 ps of setup with no failing
endpoint, as in the earlier swap-only run (-788.2 ps), which was not traced. The 22 slew
violations of the flow's mode were not traced either.

Sign-off
--------

The run's sign-off step (``signoff run signoff/wpe.toml -j 8 --record``, 72 min) read the
ECO layout::

  FAIL  electrical   10 of 19 items passed, 1345 s
        fail slew/capture/FF: 22 pins over; worst _226865_/B 0.3335 ns (at most 0.32)
  FAIL  slack        53 of 54 items passed, 1351 s
        fail hold/capture/FF: -0.000136 ns (at least 0), apb_pwdata[14] to u_regs.request_wdata[14]$_DFFE_PP_/D
  FAIL  clocks       27 of 28 items passed, 3844 s
        fail pending/*: nothing fails under the pending row wpe:clocks: remove the row
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row wpe:record: remove the row
  SIGNOFF FAIL wpe (not signed off): 24 passed; failed: slack, clocks, electrical, record

``clocks`` passed every item, with 43.65 ps of clock-pin slew at TT, so the span bound
closes the slew miss at sign-off, and both pending rows are removed. Setup passed by
22.4 ps at SS. The 22 slew pins all hang on ``net19820``, driven by ``place19821``
(BUFx10, LVT) with 71 loads and 49 to 69 fF. They are 13.5 ps over at FF, and 3 to 5 pins
are under 0.5 ps over at TT and SS. The hold miss is an APB input on its port budget.

What was not checked
--------------------

The routed figures above come from the flow's extraction of the base layout, before
the ECO stage, and not from sign-off's ``clocks`` check, which reads its own extraction
and every register clock pin, also those of the APB tree and the SRAMs. Sign-off's figures
are given in the section above. The project's layout checks (``make clock-tree``,
``cell-mix``, ``netlist-sims``, ``pulse-sim``, ``layout-bad``) had not run on this layout.
