ECO on the routed layout with the M6 reserve
============================================

``make eco NUM_CORES=6`` ran the ECO stage of 22569e9 on the routed layout with the M6
reserve (*Routed run with the M6 reserve*), with the flow's final SPEF at both corners
and the flow's constraints, in which the test controls are free. Two changes to the stage
came before this run. A clock leaf whose routed wire reaches registers with more than
60 ps of slew at SS is split first, and the block is routed again in full on its guides
after the edits, because an incremental route had left wire ends that the rule deck
failed (*ECO on the frozen RTL's layout*).

Repair
------

The stage's own lines, both corners in the flow's mode::

  eco: before repair, slow corner, worst setup -17.6 ps, worst hold 13.4 ps
  eco: before repair, fast corner, worst setup 99.9 ps, worst hold 1.2 ps
  eco: host_tree_leaf_15_net split, 24 registers over 60 ps moved to a buffer at (267.3, 72.0)
  eco: after repair, before routing, slow corner, worst setup 4.2 ps, worst hold 13.4 ps
  eco: after repair, before routing, fast corner, worst setup 108.6 ps, worst hold 10.0 ps
  eco: 153166 unchanged cells locked
  eco: 557 nets changed

``repair_design`` inserted 5 buffers in 6 nets. Setup repair took 346 s and made 8
resizes (7 of them to a faster threshold) and one pin swap. Hold repair took 246 s and
inserted 259 buffers on the 262 endpoints within its 10 ps margin. Legalization moved no
cell more than 1.9 um.

The flow's mode reads -17.6 ps where sign-off read -6.7 ps, because it times every mode at
once with the test controls free.

Route
-----

The wires came off 154,070 signal nets, and the detailed route ran on the guides at 6
threads. It took about 1 h 31 min of running time (the process was held for 63 min while the
sign-off run of the base layout finished, to keep both within the machine's memory) and
peaked at 32.1 GB. Its violations fell from 60,475 after the first pass to 0 after the
eighth, as in the base layout's route (60,548 to 0), and no antenna violation was found.

After routing, on the stage's own extraction::

  eco: after routing, slow corner, worst setup -4.8 ps, worst hold 14.0 ps
  eco: after routing, fast corner, worst setup 114.2 ps, worst hold 5.5 ps
  eco: after routing, 1 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations

==============================  ==============  ==============
Figure, flow's mode             Base layout     ECO layout
==============================  ==============  ==============
Worst setup at SS               -17.6 ps        -4.8 ps
Failing setup endpoints         30              1
Worst hold at FF                +1.2 ps         +5.5 ps
Worst hold at SS                +13.4 ps        +14.0 ps
Slew and capacitance            0 and 0         0 and 0
Routing violations              0               0
==============================  ==============  ==============

Sign-off of the ECO layout
--------------------------

The sign-off command then read the ECO layout with ``--only slack,clocks,electrical,drc,lvs``
(12 jobs), from a checkout whose ``signoff/wpe.toml`` named the ``eco`` variant's
database and GDS. ``lvs`` passed (7 of 7). ``drc`` failed with the same rules as the
incremental route of the earlier ECO, so the full route did not cure them::

  fail rule/V1.M2.EN.2: 33271 of 'enclosure of V1 by M2 on one side : 5nm'
  fail rule/M3.S.6: 3926 of 'Min. corner-to-corner spacing between two M3 : 20nm'
  fail rule/M2.S.6: 669 of 'Min. corner-to-corner spacing between two M2 : 20nm'
  fail rule/V1.S.3: 28, rule/M4.S.2: 4, rule/M2.S.2: 2

``slack`` read the ECO's own figure exactly, and ``electrical`` passed (19 of 19)::

  fail setup/func/SS: -0.004789 ns (at least 0), u_xlat.fill_entry[0]$_DFFE_PP_/QN to
    u_xlat.u_xlat_way1.u_macro/wd_in[71]; 1 of 47044 endpoints miss, by 0.004789 ns in all

Hold passed in every mode and corner.

The base layout, routed by the flow's own stage with the same options, has none of these
(*Routed run with the M6 reserve*). Its DEF holds 281,788 patch rectangles in its wires,
and the ECO's DEF holds 4. The stage wrote its database after its own extraction, and
extraction rewrites the routed wires: a session on the base layout counted 44,488 patch
rectangles in the first 20,000 nets before ``extract_parasitics`` and none after it. The
flow's final report writes its database before it extracts, so the base layout keeps
them. The stage now writes its database ahead of the extraction. It has not run again.

Second ECO: database ahead of extraction, threshold-voltage swap
----------------------------------------------------------------

``make -o all eco`` then ran the stage of 1cac4ff on the same base layout at the flow's 8
threads. Two changes came before it. The stage writes its database ahead of its own
extraction (2b31498). After setup repair it swaps the logic of every path within
``ECO_VT_MARGIN`` (25 ps) of setup to SLVT and undoes each swap that leaves the cell's
output under the 10 ps hold margin (79ca9e1 to 1cac4ff). The first ECO had left
``u_xlat.u_xlat_way1`` ``wd_in[71]`` at -4.8 ps, with a hold buffer on the path
(``hold30248``, 48 ps at SS) while that pin held 72.9 ps of hold slack at FF, read from
sign-off's FF parasitics of the first ECO layout. That path had met the repair's 10 ps
margin before the route, so the route took at least 14.8 ps from it, hence 25 ps.

The first try of the swap aborted the session (an assertion in the timer's graph),
because it swapped cells while it walked the path objects, which point into the graph
that a swap rebuilds. It now collects the cells first. The stage's own lines::

  eco: after setup repair, slow corner, worst setup 4.2 ps, worst hold 13.4 ps
  eco: threshold voltage round 1, 218 endpoints within 25 ps, 585 cells swapped
  eco: threshold voltage round 2, 34 endpoints within 25 ps, 2 cells swapped
  eco: threshold voltage round 3, 32 endpoints within 25 ps, 0 cells swapped
  eco: 587 cells swapped to the fastest threshold voltage, 0 swaps undone for hold
  eco: after threshold voltage swap, slow corner, worst setup -722.4 ps, worst hold 13.4 ps
  eco: after threshold voltage swap, 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations
  eco: after repair, before routing, slow corner, worst setup 10.6 ps, worst hold 13.4 ps
  eco: after repair, before routing, fast corner, worst setup 115.0 ps, worst hold 10.0 ps
  eco: 2084 nets changed
  eco: wires taken off 152546 nets
  eco: detailed routing took 3211 s, peak memory 32.2 GB
  eco: 0 routing violations, 0 antenna violations
  eco: after routing, slow corner, worst setup -26.6 ps, worst hold 14.6 ps
  eco: after routing, fast corner, worst setup 102.9 ps, worst hold 5.6 ps
  eco: after routing, 26 setup and 0 hold endpoints failing, 31 slew and 0 capacitance violations

The swap took the connected nets' routed wires with it: 1,524 fewer nets had wires to take
off than in the first ECO, and 2,084 nets counted as changed against 557. Until hold
repair estimated those nets again, the timer read -722.4 ps with no failing endpoint; the
figure is not a path. The whole stage took about 88 min, 53.5 min of it in detailed
routing at 8 threads.

A session on the stage's database and its own SPEF in ``func`` at SS lists the misses: ``wd_in[71]`` at -26.6 ps and ``wd_in[46]`` at
-15.6 ps of ``u_xlat_way1``, and ``u_host.m_axi_wdata[46]`` and five more bits from
-3.2 to -0.6 ps. On the ``wd_in[71]`` path the loss came from the route: none of its
cells was swapped, so the path held more than 25 ps before the route, and the delays that
moved are those behind two long nets. Its stage delays against the first ECO's route
(sign-off's SS report of that layout), at SS:

=====================================  ==========  ==========
Stage of the ``wd_in[71]`` path        First ECO   Second ECO
=====================================  ==========  ==========
``place24225`` (BUFx10, 47 loads)      127.4 ps    138.2 ps
``place24224`` (BUFx6f, 53 loads)      81.2 ps     77.6 ps
``_151630_`` (OA211x2, after the       136.5 ps    153.3 ps
long wire of ``place24224``)
Arrival at ``wd_in[71]``               1141.9 ps   1164.4 ps
Required                               1137.1 ps   1137.7 ps
=====================================  ==========  ==========

The fill select ``u_xlat.fill_entry[0]`` reaches the 128 write-data bits of both ways
through a chain of five buffers with 42 to 53 loads each, and the routed delay of the last
two nets moves by about 20 ps from one route to the next. The SRAM clock comes 78 ps
before the launching register's, by design for hold. Repair that keeps each buffer cannot
reach that chain, and a full route moves its delay by more than the stage's margins. The
cause is the chain: a buffer tree for the select, or a copy of the register for each way,
removes it. Neither has run.

Sign-off read the second ECO's layout with ``--only drc,lvs,clocks,slack,electrical`` (8
jobs), from a checkout whose ``signoff/wpe.toml`` names the ``eco`` variant, as the
project's now does. The rule deck passed: the markers of the first ECO are gone, so the
write after the extraction was their cause. Three pieces of M2 were missing from the
GDS::

  fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at
    132.811 89.217 um, on M2 at 132.811 98.775 um, on M2 at 276.452 150.777 um
  fail setup/func/SS: -0.026634 ns (at least 0), u_xlat.fill_entry[0]$_DFFE_PP_/QN to
    u_xlat.u_xlat_way1.u_macro/wd_in[71]; 12 of 47044 endpoints miss, by 0.05379 ns in all
  fail slew/func/FF: 31 pins over; worst _186185_/A1 0.329 ns (at most 0.32)

The three pieces are end stubs that the stage's DEF filter dropped: a DEF written from
the stage's database holds ``NEW M2 ( 132810 89217 ) ( 132813 * 0 )``, and the filter's
output keeps only the first point. The filter was written against DEFs whose wires the
extraction had rewritten. It is removed, and the GDS is streamed from the DEF as the
stage writes it, as the flow's own final stage does. Hold passed in every mode and
corner. The 31 slew pins at FF (limit 320 ps) were not traced to their driver; the base
layout's worst was 311.2 ps.

``clocks`` had not finished after 50 minutes and was stopped, so that the third ECO's
detailed route would have the memory that it needs (below).

Third ECO: changed nets routed alone
------------------------------------

The full route of the second ECO moved the fill select's long nets, which no edit had
touched, by about 20 ps. The full route had replaced an incremental one because of the
deck markers of *ECO on the frozen RTL's layout*: V1.M2.EN.2 all over the die, on nets
written as one path through their vias, with 9 by 18 nm pieces of M2 missing against
the base. Those are the marks of the extraction's rewrite, which drops the router's
patch shapes, and the second ECO shows that the deck passes once the database is
written first. The stage of fd91f68 therefore took the wires off the changed nets alone
(2,084, the 587 swapped cells' nets among them) and routed them, and a pin without an
access point (DRT-1231) took its net's wires off too before the route ran again.

It ran four times in the ``eco3`` flow variant, so that the second ECO's layout stayed
in place for its sign-off:

- The first run was killed by the kernel's out-of-memory killer in the first iteration
  of detailed routing (25.5 GB resident), while the second ECO's sign-off and the
  clean-checkout run shared the machine.
- The second run stopped on ``DRT-1231`` at ``u_commit.snapshot_psn[220]$_DFFE_PP_/SE``,
  and the retry found no net to free. The stage then read the router's lines from its log
  as well (884faca), on a guess that the captured string lacks them, which was not
  checked, and the third run stopped the same way.
- The cause was the lookup, which stripped the escapes from the pin name. A session on
  the base database found the pin by its escaped name
  (``u_commit.snapshot_psn\[220\]$_DFFE_PP_/SE``, on net ``net35902``) and nothing by
  the stripped one. The stage now looks it up as the router writes it (c04e62e).
- The fourth run, with the clean-checkout run stopped and CI beside it: the retry freed
  ``net35902``, the next route stopped on ``DRT-1231`` at
  ``u_ingress.hdr_psn_held[7]$_DFFE_PP_/SE`` and freed ``net26663``, and the third route
  (the last that the stage allows) stopped after 30 rounds with 3,068 violations, the
  same count from round 1 to round 30::

    eco: detailed routing took 2924 s, peak memory 32.9 GB
    eco: 3068 routing violations, 0 antenna violations
    Error: eco.tcl, 413 eco: routing left 3068 violations and 0 antenna violations

  Each attempt repeats the router's pin access, about 12 minutes. Both pins are
  scan-enable inputs of flops; why they lost their access points, and where the 3,068
  violations lie, was not traced.

The route of the changed nets alone therefore gave no layout, and the stage routes the
whole block again on its guides (as in the second ECO), which completes (45cfb85). Its
margins do not cover the 20 ps that the full route moves the fill select's nets.

Fourth ECO: swaps outside the incremental route
-----------------------------------------------

A session on the base database (OpenROAD, no timing) swapped one LVT cell to SLVT before
``global_route -start_incremental`` and another inside it: after
``global_route -end_incremental`` the first kept the wires of its two nets and the second
had none. The incremental global route takes the wires off every net of a cell whose
master changes inside it. That is how the second ECO lost the wires of 1,524 nets, and
why the route of the changed nets alone met the scan-enable pins and thousands of
violations: its 2,084 nets were mostly nets of swapped cells.

The stage was rebuilt around this (652386e to 715eb90). It changes nets only where it
must: the split clock leaf and the hold buffers, each inside its own incremental global
route. The swaps run between them and change no wire. Setup swaps take the logic of paths
within 25 ps of setup from LVT to SLVT where the hold through the cell keeps 10 ps; hold
swaps take SLVT logic of paths under 2 ps of hold back to LVT where setup keeps 25 ps. Cells
that only change threshold voltage keep their place. A swap goes through the database
(``swapMaster``). The timer read -788.2 ps at SS right after the swaps, with 10 failing
endpoints, both with the resizer's ``replace_cell`` and with ``swapMaster``, and the
stage's own extraction read -3.3 ps after it; the figure is not a path, and its cause was
not traced. Before each route the stage stops if a net that no edit changed has lost its
wires.

Swaps alone (``ECO_ROUTE = 0``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o all eco ECO_ROUTE=0`` ran the stage of 715eb90 on the base layout in a build of
its own, at the flow's 8 threads, with no net changed and no route::

  eco: setup swap round 1, 282 endpoints under 25 ps, 702 cells swapped
  eco: setup swap round 2, 104 endpoints under 25 ps, 7 cells swapped
  eco: setup swap round 3, 102 endpoints under 25 ps, 0 cells swapped
  eco: setup swap, 709 cells swapped to SL, 0 swaps undone
  eco: hold swap, 5 cells swapped to L, 5 swaps undone
  eco: after routing, slow corner, worst setup -3.3 ps, worst hold 12.8 ps
  eco: after routing, fast corner, worst setup 101.8 ps, worst hold 2.8 ps

(The last two lines are read on the stage's own extraction of the unchanged wires.)
``signoff run --only slack`` (3 jobs) read that layout in all three modes::

  FAIL  slack        54 of 55 items passed, 1126 s
          fail pending/*: nothing fails under the pending row wpe:slack: remove the row
  figures: period_ns=0.941 setup_slack_ns=0.007511 hold_slack_ns=0.000912

Every setup and hold item passed; the one failure is the pending row of the base
layout's miss, now removed.

======================================  ======================  ======================
Sign-off figure                         Base layout             Swaps alone
======================================  ======================  ======================
Setup at SS, ``func`` and ``capture``   -6.7 ps, 25 endpoints   +7.5 ps
Worst setup endpoint                    ``m_axi_wdata[46]``     ``m_axi_wdata[46]``
Hold at FF, worst mode                  +1.1 ps                 +0.9 ps (``capture``)
Hold at SS                              +13.5 ps                +13.9 ps
======================================  ======================  ======================

The fill path into ``u_xlat_way1`` is no longer among the worst: its LVT logic
(``place24228``, ``place24227``, ``place24224``, ``_151630_`` to ``_151649_`` and
``hold30248``) was swapped. The swaps leave the clock leaf as it was, so ``clocks`` would
still fail on its 23 clock pins; ``clocks`` and the other checks did not run on this
layout.

Swaps with the routed edits (``ECO_ROUTE = 1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same stage with the routed edits ran twice on the base layout in the ``eco`` variant
(547c512, then 715eb90 with five route attempts), at 8 threads. Both split
``host_tree_leaf_15_net`` (24 registers to a BUFx8 at (267.3, 72.0)), swapped 711 cells to
SLVT, and buffered two scan inputs that the resizer read at -16.5 ps of hold, among them
``u_context.override_data[43]/SI``, which sign-off reads at +2.8 ps on the swap-only layout.
Six nets changed, and no other net lost its wires. Before routing the stage read -8.0 ps at
SS on 20 endpoints (-3.3 ps on 10 without the edits).

The route of 715eb90, attempt by attempt::

  eco: route attempt 1 left a pin without an access point, wires taken off 1 nets
  eco: route attempt 2 left a pin without an access point, wires taken off 2 nets
  eco: route attempt 3 left 50 violations, wires taken off 24 nets
  eco: route attempt 4 left 50 violations, wires taken off 24 nets

The pins without access are the scan enables ``u_commit.snapshot_psn[220]/SE``
(``net35902``) and ``u_ingress.hdr_psn_held[7]/SE`` (``net26663``), as in the third ECO.
Attempts 3 and 4, and the route of 547c512, ended on the same 50 violations: 34 shorts,
9 end-of-line keep-outs, 3 end-of-line spacings, 2 cut spacings and 2 metal spacings, on
M2, M3, M4 and V3. Nineteen lie in a row along the bottom edge of the die, about 4 um
apart: nine on M4 at y = 0.15 um between ``test_scan_in[6]`` and ``test_scan_in[7]``
(x = 3.9 to 35.9 um), and ten on M2 at y = 1.97 um between a hold buffer's net
(``net36998``) and ``net35862`` (x = 59.8 to 95.8 um). The rest lie between the split
leaf's two nets and their neighbours around (250 to 282, 63 to 88) um, one of them an
instance's own shape (``u_coalescer.record_ppn[0][12]`` against the new leaf net on M2). Taking the wires off
the 24 nets that the violations name, and routing them again, gave the same 50, so the
cause is not in those wires: the new cells' places against the routed wires around them,
which legalization does not see, are the first suspect, and have not been checked. The
run was stopped during its fifth attempt, at about 100 minutes. The stage now runs
without the routed edits (``ECO_ROUTE = 0``), so ``make signoff`` gives the swap-only
layout.

What was not checked
--------------------

- The layout of the first ECO was overwritten by the second, so its DRC failure was not
  seen again after the fix.
- The project's own layout checks (``make clock-tree``, ``cell-mix``, ``netlist-sims``,
  ``pulse-sim``) and ``make views`` have not run on any ECO layout.
- ``clocks`` has not read an ECO layout to its end, so the split leaf's slew at TT is not
  known; no routed ECO layout with the split exists.
- Only ``slack`` has read the swap-only layout; ``drc``, ``lvs``, ``electrical``,
  ``clocks``, ``power`` and the rest have not, nor have the project's layout checks.
- The timer's -788.2 ps after the swaps was not traced to a net.
- The violations of the route of the changed nets alone were not read from its report.
- The timer figure of -722.4 ps after the swap of the second ECO was not traced to its nets.
