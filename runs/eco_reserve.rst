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

What was not checked
--------------------

- The ECO stage with the database written ahead of the extraction has not run, so its
  GDS has not met the rule deck.
- ``clocks`` of the ECO layout had not finished when this record was written, so the
  split leaf's slew at TT is not known. Sign-off still reads the base layout.
