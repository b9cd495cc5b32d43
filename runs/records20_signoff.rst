Layout and sign-off with 20 write records
=========================================

The RTL of c62f8c3 has 20 write records (*Write records on the workload*). It was laid
out with the flow of d5c368c, which bounds the SRAM clock lead and balances the
``scan_clk`` legs (*Clock skew over every sink*), from a fresh synthesis in an empty
``build/``, at 8 threads. This record gives each stage, the first sign-off run of the
layout, which failed on slew only, the ECO edit that mends that slew, and the sign-off
run of the mended layout. Figures before detailed route are also in rows ``rec20_*`` of
``runs/runs.csv``.

Stages to detailed route
------------------------

``make route`` ran from synthesis (156,419 cells, 5 min 41 s) through placement in
25 min. The tree step took 1 h 42 min and repeated every figure of an earlier run of
the same inputs: setup -106.03 ps before repair and +0.05 ps after it, hold repair to
its 4,000-buffer cap at -8.7 ps on the return crossing's synchronizer, hold -8.23 ps on
the estimate. Global route took 1 h 32 min with no overflow (28.41% of the resources)
and its repair hook ended at setup +6.6 ps and hold +2.1 ps on its estimate.

Detailed route took 1 h 10 min (4,222 s, peak 26.4 GB) and ended with 0 violations::

  round        0       1      2     3    4   5   6   7
  violations   65,154  10,460 7,836 323  11  1   1   0

It left 1,201,329 um of wire and 1,958,493 vias. The final report of the ``base``
variant took 12 min; its own power-grid estimate read 2.23% on VDD and 1.81% on VSS at
SS, against the 3% limit.

First ECO stage and sign-off
----------------------------

The ECO stage of the flow, threshold-voltage swaps only, read in the flow's mode on its
own extraction::

  eco: before repair, slow corner, worst setup -18.9 ps, worst hold 9.3 ps
  eco: before repair, fast corner, worst setup 137.5 ps, worst hold 1.5 ps
  eco: before repair, 13 setup and 0 hold endpoints failing, 121 slew and 0 capacitance violations
  eco: setup swap, 764 cells swapped to SL, 0 swaps undone
  eco: after routing, slow corner, worst setup 22.1 ps, worst hold 9.3 ps
  eco: after routing, fast corner, worst setup 137.5 ps, worst hold 1.5 ps
  eco: after routing, 0 setup and 0 hold endpoints failing, 120 slew and 0 capacitance violations

The mode steps swapped one capturing register in ``capture``
(``u_regs.request_wdata[13]``, hold from 2.67 to 4.82 ps) and none in ``shift`` or
``func``. Between its swaps and its extraction the stage printed a worst setup of
-460.7 ps with no failing endpoint, the reading already listed as not traced.

``make release`` stopped at once: the sign-off command refuses ``--record`` together
with ``--release`` ("CI and releases compare figures with the record; write it in a
run of your own"). ``make signoff`` now records the figures, and ``make release``
compares them with that record. ``make signoff`` on this layout
(``signoff run -j 8 --record``, 1 h 26 min beside the project's checks) ended with::

  FAIL  electrical   10 of 19 items passed, 1597 s
        fail slew/func/FF: 120 pins over; worst _233872_/A1 0.3743 ns (at most 0.32)
        fail slew/func/TT: 52 pins over; worst _233872_/A1 0.3451 ns (at most 0.32)
        fail slew/func/SS: 29 pins over; worst _233872_/A1 0.3312 ns (at most 0.32)
  SIGNOFF FAIL wpe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``shift`` and ``capture`` read the same pins. Every other check passed, among them
``slack`` (54 of 54), ``clocks``, ``drc``, ``lvs``, ``routing`` and ``ir``, and so did
the clock-tree, cell-mix and netlist checks beside it with their bad-input cases.

Cause of the slew miss
----------------------

A probe session on the ECO database and its extraction, in the flow's mode, listed the
pins over 320 ps and their nets. Every one of the 120 lies on ``net24418``, driven by
``place24419``, a BUFx24 that placement's repair inserted, with 167 loads (the A1 and
A2 inputs of AO21 and AOI21 gates) in a box of about 25 um. The driver's edge is
25.8 ps; the routed wire, 12.1 kOhm over 419 resistor segments with 19.7 fF, gives the
far pins 374.3 ps at FF. The global-route stage's final slew repair keeps 30% under the
limit on its estimate and passed the net, so the extraction reads it at least 67% slower
than that estimate. A threshold-voltage swap cannot mend a wire-set edge.

Mend: slew splits in the ECO stage
----------------------------------

``flow/scripts/eco.tcl`` now lists the loads over ``ECO_SLEW_SPLIT`` (288 ps, 10% under
the cells' limit) at either corner, and hands the slow loads of each such signal net to
new buffers (``ECO_SLEW_BUFFER``, BUFx8 SLVT), one for each group of at most
``ECO_SLEW_GROUP`` (32) loads taken in order of x, placed at the group's middle. The
new cells alone are legalized, and the changed nets are routed by the stage's own
route, which now runs whenever a split is made. The other routed edits
(``ECO_ROUTE``) stay off. On this layout::

  eco: net24418, 27 loads over 288 ps moved to a buffer at (167.0, 28.7)
  ...
  eco: 8 nets with loads over 288 ps split by 12 buffers
  eco: after setup swap, 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations
  eco: 20 nets changed and unrouted

The first attempt of this stage ran beside the sign-off run and was stopped by the
kernel for memory at the start of its route (26.5 GB); it was run again alone.

The splits by net (buffers, loads moved):

==============  =======  ===========
Net             Buffers  Loads moved
==============  =======  ===========
``net24418``    5        132
``net29743``    1        24
``net28683``    1        20
``net24876``    1        15
``net24544``    1        12
``net25314``    1        11
``net24114``    1        9
``net21830``    1        7
==============  =======  ===========

The stage's route took 24 min (1,453 s, peak 34.5 GB, at 8 threads) and left 0
violations after four rounds (321, 8, 5, 0), with no antenna violation. On its own
extraction, in the flow's mode::

  eco: setup swap, 682 cells swapped to SL, 0 swaps undone
  eco: after routing, slow corner, worst setup 16.1 ps, worst hold 9.3 ps
  eco: after routing, fast corner, worst setup 137.5 ps, worst hold 1.5 ps
  eco: after routing, 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations

The mode steps swapped the same register as on the first ECO layout
(``u_regs.request_wdata[13]`` in ``capture``, hold from 2.67 to 4.82 ps) and nothing in
``shift`` or ``func``. The stage took 1 h 7 min in all, with its final report and GDS.

Sign-off
--------

``make signoff`` of cd14cb3 on this layout (``signoff run -j 8 --record``, 1 h 25 min
beside the clock-tree, cell-mix and netlist checks and their bad-input cases, which all
passed) ended with::

  SIGNOFF PASS wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv`` without comparing them. The
main figures:

==========================  ==================================================================
Figure                      Signed-off run
==========================  ==================================================================
Setup                       +16.1 ps at SS in ``func`` and ``capture`` (``u_coalescer``),
                            +743.1 ps in ``shift``; +97.3 ps at TT, +132.8 ps at FF
Hold                        +1.55 ps at FF in every mode (a scan connection in
                            ``u_coalescer``); +7.2 ps at TT and +9.8 ps at SS in ``shift``
Slew                        0 pins over; worst 287.7 ps at FF, 274.5 ps at TT, 278.7 ps at SS
Capacitance                 worst 18.6 fF of 23.04 fF
Clock-pin slew at TT        49.6 ps of 60 ps
Port registers at SS        15.2 of 47.05 ps (``core_clk``), 11.5 of 44.4 ps (``host_clk``)
Static IR drop (estimate)   1.92% VDD, 1.67% VSS
DRC                         0 judged markers; 44,890 on the 16 rules that stock blocks break,
                            deck on 116 of 580 windows
Routing                     0 violations, 0 opens of 166,169 nets, 1,201,354 um, 1,958,494 vias
Power at TT (estimate)      125.9 mW on the workload (SRAMs 66.2 mW, clock 21.9 mW)
SLVT share                  6.0% (10,313 of 172,486 cells, ``make cell-mix``)
Cells                       156,410 in sign-off's count; utilization 56.5% at the end
==========================  ==================================================================

Against the first ECO layout, the slew splits moved setup at SS from +22.1 ps to
+16.1 ps, on another path (``u_coalescer.pending_head[1]`` to ``record_state[3][0]``),
and left hold, capacitance, IR drop and power as they were. The capture pulse simulation
that follows the sign-off command, on the routed netlist with delays from sign-off's
parasitics, passed 44 of 44 windows at SS and at FF (``make pulse-sim``); the shortest
core phase was 442.0 ps of 470.5 ps at SS (28.5 ps of distortion) and the shortest host
phase 417.5 ps of 444.0 ps. Its bad-input case (an open clock gate) was caught, and ``make signoff`` ended with
"signoff: every step passed" after 1 h 58 min.

Clock trees of the layout
-------------------------

``make clock-tree`` (``flow/scripts/tree_measure.tcl``, one corner loaded at a time)
judges every clock pin of a domain under each mode's case analysis. On the signed-off
layout, with the ECO stage's extraction, it read 0 failed in every mode and corner, with
the same figures as on the first ECO layout::

  func    slow  core_clk  22552 sinks  insertion  275.3 to  336.8 ps  skew   61.5 ps
  func    slow  core_clk      9 macros insertion  275.3 to  308.5 ps  skew   33.2 ps
  func    slow  host_clk   1351 sinks  insertion  251.8 to  295.4 ps  skew   43.6 ps
  func    slow  host_clk      4 macros insertion  251.8 to  266.5 ps  skew   14.7 ps
  func    slow  pclk        234 sinks  insertion  153.6 to  163.6 ps  skew   10.0 ps
  func    fast  core_clk  22552 sinks  insertion  196.5 to  242.5 ps  skew   46.0 ps
  func    fast  host_clk   1351 sinks  insertion  181.2 to  213.0 ps  skew   31.8 ps
  func    fast  pclk        234 sinks  insertion   94.8 to  103.2 ps  skew    8.4 ps
  shift   slow  scan_clk  24137 sinks  insertion  271.8 to  333.3 ps  skew   61.5 ps
  shift   fast  scan_clk  24137 sinks  insertion  192.2 to  239.5 ps  skew   47.3 ps
  capture slow  scan_clk    234 sinks  insertion  307.5 to  317.5 ps  skew   10.0 ps
  capture fast  scan_clk    234 sinks  insertion  192.2 to  200.6 ps  skew    8.4 ps

``capture`` reads the ``func`` figures on ``core_clk`` and ``host_clk``. Every domain
meets 80 ps over every clock pin with 18.5 ps to spare, and the latest clock pin is
336.8 ps against 350 ps. The flow of d5c368c on the RTL with 16 records had read
75.7 ps on ``core_clk`` and ``scan_clk`` before its ECO stage, with SRAM clocks from
268.8 ps; here they come from 275.3 ps and the registers end 7.6 ps earlier (336.8 ps
against 344.4 ps).

What was not checked
--------------------

- The per-SRAM clock arrivals of this layout were not listed; the check gives the span
  of the SRAM clock pins of each domain.
- Why the global-route estimate read ``net24418`` at least 67% faster than the routed
  extraction was not traced beyond the figures above.
- Figures that touch the SRAMs rest on their typical-only models and are estimates.
