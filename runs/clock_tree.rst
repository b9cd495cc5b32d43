Clock trees of the core and host domains
========================================

The core and host trees are now built by the project's own script
(``flow/scripts/clock_tree.tcl``, sourced by ``tree_prepare.tcl`` in the tree step),
and the tree builder only builds the APB tree. The trials ran the two steps of
``make tree-trial`` directly (``tree_trial.tcl``, then ``tree_measure.tcl`` for each
mode and corner) at ``NUM_CORES=3``. The first trials used the placement of RTL 7998425,
with the controllers moved beside their pins after detailed placement. The final one
used the placement of the head RTL with the new floorplan, in which the controllers and
the clock port buffers are fixed at the floorplan (flow of commit 4ca9329). All figures
are placement estimates at the tree step, with the 5% late derate.

Cause
-----

With the tree builder, the core tree had eight buffer levels and read 403 to 446 ps at
the tree step and 403 to 500 ps once routed (``runs/second_signoff.rst``). The host
tree read 326 to 392 ps for only 1,324 sinks. Its registers spread over 183 by 172 um,
because the write data registers line the east edge and the register block's host-side
reply registers sit beside the APB pins, 150 um west of the host unit. The builder
sized its H-tree by that extent and gave every sink six buffers from a centre 150 um
from the pin.

Fix
---

Each tree is an H-tree of BUFx24 buffers over the bounding box of its registers, with
two buffers at every branch point and taps sized by their load. Each tap drives BUFx16f
leaves of at most 40 registers. The core tree has three levels below the centre, the
host tree two. The trunk nets are estimated and routed on M6 and M7. Each SRAM clock
has its own buffer beside a trunk buffer above the taps, so that it comes early. The
derivation is in the specification, section Clocking. The script prints what it
built::

  tree: core_clk_int 21466 registers, 62 taps, 714 leaves, box 2.4 3.9 284.0 188.1 um
  tree: host_clk_int 1320 registers, 11 taps, 46 leaves, box 100.9 2.3 284.0 174.3 um
  tree: u_buf_sram1.u_macro/wclk on core_tree_1_3_0_net, 22.4 um from its branch
  legs: apb_clk_int 5 buffers on the scan_clk leg, mean arrival 327.0 ps against the core's 333.2 ps

Trials
------

The trials that decided the design, at SS in ``func`` (registers only, in ps):

=====================================================  ==================  ==================
Trial                                                  ``core_clk``        ``host_clk``
=====================================================  ==================  ==================
Tree builder, RTL 7998425 (trial 4 of the tree trial)  403.6 to 445.7      320.5 to 405.2
Own trunk, tree builder below 16 taps, RTL 7998425     349.4 to 404.1      297.5 to 367.4
Own tree, SRAM pins on the nets above the taps         321.0 to 368.5      262.7 to 354.5
Taps sized, SRAMs on own buffers 3 stages up           326.5 to 355.3      282.4 to 316.0
Two levels (16 taps) for the core, leaves of 48        310.5 to 376.6      267.7 to 303.2
As above, box halved at the root instead of a centre   314.1 to 375.2      268.9 to 332.3
Two buffers at each branch point                       320.2 to 348.5      262.1 to 334.8
SRAM buffers beside the trunk, head RTL (final)        320.5 to 351.0      255.6 to 291.1
=====================================================  ==================  ==================

The second row ran without the port buffers, which add about 20 ps. With the tree
builder below the taps, each tap got three or four more buffers. Fewer, heavier taps
(two levels) and a root that drives two halves were both slower. In the trial with two
buffers at each branch point, the host SRAM buffers stood at the SRAMs, so their wires
hung on the host centre net and slowed half of the host tree by 40 ps. Placing those
buffers beside the trunk buffer cured it (262.1 to 303.1 ps on the same placement).

Results
-------

The final trial, on the placement of the head RTL (ps). Insertion and skew are over the
registers, the SRAMs are given apart. Port registers are those that end a path from a
data port or start one to it, and their spread is the largest distance from the mean
arrival of their clock.

=======  ======  ========  =========  ==============  ====  ===========  ========  ==============
Mode     Corner  Clock     Registers  Insertion       Skew  Port spread  Pin slew  SRAMs
=======  ======  ========  =========  ==============  ====  ===========  ========  ==============
func     SS      core_clk  21466      320.5 to 351.0  30.5  18.2         35.0      264.0 to 334.1
func     SS      host_clk  1320       255.6 to 291.1  35.5  27.4         57.7      262.1 to 290.4
func     SS      pclk      235        158.0 to 161.6  3.6   2.2          21.2      -
func     FF      core_clk  21466      227.1 to 253.0  25.9  15.1         29.3      191.6 to 259.6
func     FF      host_clk  1320       178.0 to 206.2  28.3  21.1         53.4      191.3 to 219.2
func     FF      pclk      235        97.1 to 99.4    2.3   1.3          14.0      -
shift    SS      scan_clk  23021      304.3 to 351.6  47.3  28.8         57.7      264.5 to 339.1
shift    FF      scan_clk  23021      195.6 to 250.1  54.5  38.6         53.4      188.7 to 256.6
capture  SS      core_clk  21466      320.5 to 351.0  30.5  18.2         35.0      264.0 to 334.1
capture  SS      host_clk  1320       255.6 to 291.1  35.5  27.4         57.7      262.1 to 290.4
capture  SS      scan_clk  235        328.0 to 331.6  3.6   2.2          21.2      -
capture  FF      core_clk  21466      227.1 to 253.0  25.9  15.1         29.3      191.6 to 259.6
capture  FF      host_clk  1320       178.0 to 206.2  28.3  21.1         53.4      191.3 to 219.2
capture  FF      scan_clk  235        195.6 to 197.9  2.3   1.3          14.0      -
=======  ======  ========  =========  ==============  ====  ===========  ========  ==============

The core tree misses the 350 ps limit by 1.0 ps in ``func`` and ``capture`` and by
1.6 ps in ``shift`` at SS. Skew is 25 to 55 ps everywhere.

In the flow
-----------

The full flow run of 7482c29 (``make all`` at ``NUM_CORES=8`` in a clean checkout) built
the same trees in its tree step. ``tree_measure.tcl`` was run on its ``4_cts.odb``, after
the flow's setup and hold repair, one mode and corner a session, on the placement
estimate (ps, registers apart from SRAMs):

=======  ======  ========  ==============  ====  ===========  ========  ==============
Mode     Corner  Clock     Insertion       Skew  Port spread  Pin slew  SRAMs
=======  ======  ========  ==============  ====  ===========  ========  ==============
func     SS      core_clk  305.9 to 339.6  33.7  18.7         37.4      256.8 to 322.9
func     SS      host_clk  269.9 to 294.9  25.0  9.1          41.3      259.3 to 286.7
func     SS      pclk      154.6 to 158.5  3.9   2.6          21.3      -
func     FF      core_clk  214.5 to 241.8  27.2  14.6         32.1      184.4 to 249.5
func     FF      host_clk  186.6 to 210.8  24.2  9.7          35.4      187.7 to 214.7
shift    SS      scan_clk  331.4 to 368.8  37.4  19.0         41.3      285.9 to 352.0
shift    FF      scan_clk  206.2 to 255.5  49.3  33.9         35.4      198.1 to 263.2
capture  SS      scan_clk  337.6 to 341.5  3.9   2.6          21.3      -
=======  ======  ========  ==============  ====  ===========  ========  ==============

``capture`` gives the ``func`` figures on ``core_clk`` and ``host_clk``. The core clock
pins now stand below the middle of the south edge, and the core tree reads 339.6 ps at
most in ``func``, against 351.0 ps in the final trial above. ``shift`` misses by 18.8 ps,
because the core root is reached 29 ps later on ``scan_clk`` than on ``core_clk``::

  func    slow  root core_clk_int     70.8 ps at u_occ_core.u_select.u_select/Y
  shift   slow  root core_clk_int    100.0 ps at u_occ_core.u_select.u_select/Y

The scan_clk port buffer drove the legs into ``u_occ_host`` (at x = 246.3 um) and
``u_apb_clock_mux`` (on the north edge) as well as the core select beside it, and the
tree step's long-wire repair put a BUFx12f between the pin and that select::

  scan_clk (in)                          1.6
  clock_port_buffer_scan_clk/Y  BUFx4    43.5   slew 63.5
  max_length28802/Y             BUFx12f  28.3
  u_occ_core.u_select.u_select/Y  AO22   26.5   100.0

The legs now have a buffer of their own beside the pin (``scan_leg_driver``, in
``tree_prepare.tcl``), so only the core select stays on the port buffer's net. The tree
trial on the same placement (``3_place.odb`` of that run) reads, at SS on the placement
estimate:

==========================  =================  =================
Figure in ``shift``, SS     Run of 7482c29     With the leg driver
==========================  =================  =================
Core root                   100.0 ps           47.7 ps
Insertion, flops            331.4 to 368.8 ps  282.8 to 333.2 ps
Skew, flops                 37.4 ps            50.4 ps
Port spread                 19.0 ps            32.4 ps
==========================  =================  =================

The host leg now needs no delay buffer and arrives 25 ps after the core tree's mean, which
raises the skew over all scanned flops to 50.4 ps, within the 80 ps limit. ``func`` is
unchanged. The trial leaves out the repair after the tree, which changed no ``func``
figure of the run. The fix is in no full run yet.

The run of c10d0d1 (``make route`` at ``NUM_CORES=8`` from the placement of 4ee9d71,
whose synthesis, floorplan and placement inputs are the same) built the trees with the leg
driver. ``tree_measure.tcl`` on its ``4_cts.odb``, after the flow's repair, reads at the
placement estimate (ps, flops apart from SRAMs):

=======  ======  ========  ==============  ====  ===========  ========  ==============
Mode     Corner  Clock     Insertion       Skew  Port spread  Pin slew  SRAMs
=======  ======  ========  ==============  ====  ===========  ========  ==============
func     SS      core_clk  307.7 to 337.5  29.9  11.2         37.2      254.7 to 322.0
func     SS      host_clk  266.0 to 292.3  26.4  7.8          65.2      261.9 to 290.9
func     SS      pclk      152.9 to 159.4  6.6   4.1          22.8      -
func     FF      core_clk  216.5 to 239.8  23.3  8.3          30.9      182.3 to 248.7
func     FF      host_clk  183.6 to 206.1  22.5  7.7          61.6      190.6 to 219.1
shift    SS      scan_clk  284.6 to 330.6  46.0  30.2         65.2      231.7 to 329.1
shift    FF      scan_clk  188.2 to 229.7  41.5  24.8         61.6      168.5 to 242.7
capture  SS      scan_clk  301.5 to 308.1  6.6   4.1          22.8      -
=======  ======  ========  ==============  ====  ===========  ========  ==============

Every mode is now within 350 ps and 80 ps on the placement estimate. The host clock pin
slew of 65.2 ps is at SS; the 60 ps limit applies at TT.

Trunk at global route
---------------------

At global route the balance of the H does not hold. Sessions on the ``4_cts.odb`` of
the run of 7482c29 repeated the stage's global route with each clock routing range and
read the global-route estimate with the fitted layer values (SS, ``func``, arrivals at
the buffer outputs):

==============  ====================  ==================  ================  =============
Clock range     Trunk wire on M6, M7  Level-two spread    Tap spread        Setup WNS
==============  ====================  ==================  ================  =============
M4 to M7        1.1 of 10.5 mm        54.7 ps             65.9 ps           -136.9 ps
M5 to M7        4.7 of 10.6 mm        48.0 ps             59.1 ps           -198.6 ps
M6 to M7        9.7 of 10.6 mm        53.9 ps             65.2 ps           -177.3 ps
==============  ====================  ==================  ================  =============

The last row repeats the flow's own figures (-177.3 ps), so the database keeps the range
that the tree step sets. With M4 and M5 the whole tree arrives 40 to 60 ps later, because
those layers have half again the resistance of M6 and M7. The range is not the cause of
the imbalance. In every range the trunk net ``core_tree_1_1_1_net`` takes 149 to 162 um
of wire against a Steiner length of about 85 um::

  Net core_tree_1_1_1_net global route wire length: 161.31um      (range M6 to M7)
  Layer M2 : 8.55um   Layer M3 : 10.26um   Layer M4 : 28.50um
  Layer M5 : 14.25um  Layer M6 : 10.26um   Layer M7 : 89.49um

Its buffer stands at (68.7, 142.3) um, just west of ``u_xlat.u_xlat_way0``, and its loads
at x = 108.0 um, east of it. The guide runs down M7 to y = 104 um, passes under the
SRAM's lower edge on M2 to M4, and rises again, and its branch arrives 40 to 50 ps after
its twins. The SRAMs block M1 to M4, so over the row of SRAMs from y = 104.7 to 188.7 um
only M6 carries horizontal wire, and the trunk competes there with every signal that
crosses the row. The grid's M6 over the SRAM is the same as over logic.

In the run of c10d0d1 the same net took 126.0 um (39.9 um on M6, 71.8 um on M7), and its
twin in the north-east quarter 110.0 um, against 81.5 um for the southern twin, which
crosses no SRAM. The horizontal wire is now direct, but the vertical wire is 26 to 29 um
too long, so the crossing is made away from the buffer's row. Before repair that run
read -142.0 ps (TNS -65,246.9 ps) and hold -62.3 ps on the global-route estimate.

Routed trees
------------

Routed with the M6 reserve of 116e5aa, the trees meet both limits in every mode
(*Routed run with the M6 reserve*, ``make clock-tree`` with the flow's SPEF, registers):

=======  ======  ========  ==============  =====  ==============  =====
Mode     Corner  Clock     c10d0d1         Skew   M6 reserve      Skew
=======  ======  ========  ==============  =====  ==============  =====
func     SS      core_clk  306.5 to 367.7  61.2   306.5 to 344.9  38.4
func     SS      host_clk  261.0 to 354.8  93.7   261.1 to 299.0  37.9
shift    SS      scan_clk  281.1 to 385.6  104.5  279.8 to 326.6  46.8
shift    FF      scan_clk  176.2 to 287.4  111.2  175.5 to 234.9  59.4
=======  ======  ========  ==============  =====  ==============  =====

The earliest registers did not move, and the latest now arrive within 7.4 ps of the
placement estimate (337.5, 292.3 and 330.6 ps). One host leaf still reaches part of its registers with
a slow edge (78.5 ps at SS). The ECO stage splits it.

What was not checked
--------------------

- The cost of the early SRAM clocks on write paths and the hold left at the SRAM inputs
  are measured only on the estimates of the flow run (see the hold record).
- The key table, the second translation way and the host read clocks of the buffer get
  little or no early offset (see the specification), and so do not yet cure their
  hold at the SRAM inputs.
- Clock pin slew is reported at SS and FF only. The 60 ps limit applies at TT.
- The damaged-layout case of the clock-tree script (``make clock-tree-bad``) was not
  rerun after the script learnt to judge skew over the registers only, because it needs
  a routed database.
