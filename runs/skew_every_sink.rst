Clock skew over every sink
==========================

The requirement bounds skew at 80 ps per domain, in every mode. The clock-tree check
(``flow/scripts/tree_measure.tcl``) had judged it over the registers alone, and in
``shift`` over the scanned flops alone, so the SRAM clocks, which the tree brings early
on purpose, were reported apart and never held to the limit. The check now judges every
clock pin that a clock reaches under the mode's case analysis. The trials ran
``make tree-trial`` at ``NUM_CORES=3`` on a fresh placement of the flow of d0c19bc (RTL of
2670e16), before and after the fix, and the measurements were repeated with the check of
12ef861 on the same tree databases. Figures are placement estimates at SS and FF.

Cause
-----

The restored check fails on the tree that the signed-off flow builds::

  FAIL  func slow core_clk skew 89.5 ps over 21453 pins, limit 80
  FAIL  shift slow scan_clk skew 108.6 ps over 23010 pins, limit 80
  FAIL  shift fast scan_clk skew 81.9 ps over 23010 pins, limit 80

The first run of the restored check read 82.8 ps and 102.0 ps. ``all_registers
-clock_pins`` returns only the read clock of each two-port register file, so the four
buffer SRAM write clocks, the earliest sinks of the core tree (248.1 to 257.4 ps), were
not measured at all. The check now adds every SRAM clock pin by name.

Two causes add up. Each SRAM clock hangs on a level-1 branch of its tree, three stages
above the registers, and so leads the latest register by up to 89 ps in ``func``.
In ``shift`` the host tree is the latest, with a mean arrival of 319.7 ps against
297.2 ps for the core tree, because the ``scan_clk`` pin lies beside the core controller
and about 100 um from the host controller. The leg script only delayed the host and APB
legs toward the core tree, so it could not close that gap, and in ``shift`` the core
SRAM clocks (from 225.0 ps) and the latest host registers (333.6 ps) spanned 108.6 ps.

Fix
---

``flow/scripts/scan_legs.tcl`` now finds the latest of the three trees in ``shift`` and
delays the legs of the other two to within 15 ps of its mean arrival. On this placement
the core leg took one buffer and the APB leg two::

  legs: host_clk_int latest tree, mean arrival 319.7 ps on scan_clk
  legs: core_clk_int 1 buffers on the scan_clk leg, mean arrival 316.6 ps against 319.7 ps
  legs: apb_clk_int 2 buffers on the scan_clk leg, mean arrival 322.8 ps against 319.7 ps

``flow/scripts/sram_clocks.tcl`` then holds each SRAM clock at most ``TREE_SRAM_LEAD``
(55 ps) before the latest register of its domain in ``func``, and of all three trees in
``shift``, by BUFx2 delay cells ahead of the SRAM clock's own buffer. The 25 ps left to
the limit covers the 13.8 ps by which the span over every sink grew from the tree step
to the routed layout with the M6 reserve. The script's lines::

  sram clocks: func, latest register 336.1 ps over the trees
  sram clocks: shift, latest register 333.6 ps over the trees
  sram clocks: round 0, 14 delay cells on 6 SRAM clocks, 17.8 ps a cell
  sram clocks: u_buf_sram1.u_macro/wclk func 299.6 ps, shift 296.0 ps, -17.4 ps before its floor, 3 delay cells

The first round assumed 14 ps a cell, so the six trimmed clocks end 7 to 19 ps past
their floors, and that much lead is given up at their inputs.

Results
-------

Skew over every sink, tree trial (ps):

=======  ========  ===========  ===========  ===========  ===========
Mode     Clock     Before, SS   After, SS    Before, FF   After, FF
=======  ========  ===========  ===========  ===========  ===========
func     core_clk  89.5         48.4         74.0         46.0
func     host_clk  33.3         33.3         35.6         35.6
func     pclk      6.6          6.6          4.8          4.8
shift    scan_clk  108.6        48.9         81.9         46.5
capture  core_clk  89.5         48.4         74.0         46.0
capture  scan_clk  6.6          6.6          4.8          4.8
=======  ========  ===========  ===========  ===========  ===========

The earliest core SRAM clock moves from 248.1 to 288.3 ps at SS in ``func``, and the
registers stay at 306.5 to 336.7 ps. In ``shift`` the scanned flops alone now span
30.8 ps instead of 50.2 ps, and the latest sink is 333.7 ps, against the 350 ps
insertion limit. The per-SRAM arrivals are in the specification, section SRAM clocks.

The bounded lead costs hold at the SRAM inputs. Before any repair, in ``func`` at FF on
the trial databases (worst hold at each SRAM's data, address and enable inputs, ps):

==========================================  ==========================  ==========================
SRAM                                        Lead unbounded              Lead bounded
==========================================  ==========================  ==========================
``u_buf_sram0`` to ``u_buf_sram3``          +10.7 to +22.3, none below  -10.2 to -7.8, 124 below
``u_ctx_sram0``, ``u_ctx_sram1``            +27.4, +5.0                 +7.6, -5.1 (3 below)
``u_xlat_way0``                             +5.9                        +5.9
``u_xlat_way1``, ``u_key_sram``             -23.6 (18), -23.5 (38)      -23.6 (18), -22.4 (33)
All 1,138 inputs                            56 below 0                  178 below 0
==========================================  ==========================  ==========================

The second way and the key table get no lead in either case. The new misses are at
most 10.2 ps, about one hold buffer each, on inputs whose setup gains the same amount.

Tree step of the flow
---------------------

``make place`` and ``make cts`` of d5c368c ran at 8 threads in an empty ``build/``. The
placement took 40 min and the tree step 2 h 10 min, 1 h 10 min of it in hold repair. The
step printed the same leg and SRAM clock lines as the trial, and the clock-tree check on
its ``4_cts.odb`` reads exactly the trial's figures in every mode and corner (0 failed).
Its repair lines::

  worst slack max -51.68
  worst slack max 0.08
  [INFO RSZ-0032] Inserted 3775 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  worst slack max -0.42
  worst slack min -8.93

The flow of d0c19bc ended the same step at +0.64 ps and -10.95 ps, also at the cap. The
repair stopped on scan inputs (``u_coalescer.queue_data[2][174]/SI`` at -7.13 ps), and
every SRAM input passes hold after it, at FF in ``func`` and in ``shift`` on the
placement estimate (worst +1.5 ps at ``u_buf_sram2``, +2.4 ps at ``u_buf_sram1``, +8.3 ps
at ``u_key_sram``).

Global route
------------

``make route`` followed on the same build. Global routing had no overflow, and the
repair hook read::

  route repair: before repair, setup -119.3 ps (TNS -28320.0 ps), hold -14.4 ps
  route repair: after slew and capacitance repair, setup -63.3 ps (TNS -24812.1 ps), hold -14.4 ps

Setup repair (1,783 resizes, 1,601 of them threshold swaps, 55 pin swaps, 9 clones)
reached +2.4 ps, hold repair (940 buffers) +5.2 ps, and the final slew repair (95 buffers
on 53 nets) ended global route at setup +1.1 ps and hold +3.1 ps on its estimate, after
3 h 4 min. Detailed routing took 1 h 56 min and ended with 0 violations (60,287 after
its first round, 9,737 after its second).

Routed layout
-------------

``make clock-tree`` ran on the final database of this layout (``6_final.odb`` of the
``base`` variant with its ``6_final.spef``, before the ECO stage, which swaps threshold
variants and changes no clock wire), one corner loaded at a time. It read 0 failed in
every mode and corner::

  func    slow  core_clk  21453 sinks  insertion  268.8 to  344.4 ps  skew   75.7 ps
  func    slow  core_clk  21444 flops  insertion  308.0 to  344.4 ps  skew   36.5 ps
  func    slow  core_clk      9 macros insertion  268.8 to  304.7 ps  skew   36.0 ps
  func    slow  host_clk   1323 sinks  insertion  248.1 to  295.4 ps  skew   47.3 ps
  func    slow  pclk        234 sinks  insertion  150.0 to  158.7 ps  skew    8.7 ps
  func    fast  core_clk  21453 sinks  insertion  197.2 to  248.8 ps  skew   51.6 ps
  func    fast  host_clk   1323 sinks  insertion  179.6 to  208.9 ps  skew   29.3 ps
  shift   slow  scan_clk  23010 sinks  insertion  265.3 to  340.9 ps  skew   75.7 ps
  shift   fast  scan_clk  23010 sinks  insertion  187.9 to  245.8 ps  skew   57.9 ps
  capture slow  core_clk  21453 sinks  insertion  268.8 to  344.4 ps  skew   75.7 ps
  capture slow  host_clk   1323 sinks  insertion  248.1 to  295.4 ps  skew   47.3 ps
  capture fast  core_clk  21453 sinks  insertion  197.2 to  248.8 ps  skew   51.6 ps
  capture fast  host_clk   1323 sinks  insertion  179.6 to  208.9 ps  skew   29.3 ps

Every domain meets 80 ps over every clock pin, and the latest register is 344.4 ps
against 350 ps. The margins are small: 4.3 ps of skew on ``core_clk`` and ``scan_clk``
at SS, and 5.6 ps of insertion. The registers read much as on the trial (308.0 to
344.4 ps against 306.5 to 336.7 ps), but the SRAM clocks arrive about 20 ps earlier than
the trial's estimate: from 268.8 ps on the core tree (trial 288.3 ps) and from 248.1 ps
on the host tree (trial 262.1 ps). The cause of that gap between the estimate and the
extraction has not been traced, and the per-SRAM arrivals of the routed layout were not
listed.

What was not checked
--------------------

- The routed spans were measured before the ECO stage. The ECO stage and sign-off of
  this layout have not finished.
- The hold figures at the SRAM inputs come from OpenROAD sessions with one corner
  loaded and ``find_timing_paths -path_delay min`` to each SRAM's inputs, on the
  placement estimate. ``capture`` and SS were not probed.
