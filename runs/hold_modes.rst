Hold by mode at the tree step
=============================

The tree step of the layout of c62f8c3 repairs hold in the flow's own mode, which leaves
``test_mode`` and ``test_scan_en`` free, with a margin of 20 ps, and stops at its cap of
2.5% of the cells (4,000 buffers). This record asks whether that mode makes hold work that
no sign-off mode has. ``make hold-modes`` ran on the tree trial of the placement of
c62f8c3 (flow of d5c368c, 8 threads), which is built as the tree step builds its tree and
is not repaired. It lists every hold endpoint below zero, at SS and FF on the placement
estimate with the clock wires estimated on M6 and M7 as in the tree step, in ``flow``,
``func``, ``shift`` and ``capture``.

Result
------

``build/flow/reports/asap7/wpe/base/hold_modes.rpt`` (ps)::

  func: 1599 endpoints below 0, TNS -14012 ps
    D          from port        566 endpoints, TNS     -8962 ps
    SI         from register    684 endpoints, TNS     -2548 ps
    SRAM input from register    345 endpoints, TNS     -2477 ps
    D          from register      4 endpoints, TNS       -25 ps
  shift: 1681 endpoints below 0, TNS -16111 ps
    D          from port        621 endpoints, TNS    -10730 ps
    SI         from register    684 endpoints, TNS     -2548 ps
    SRAM input from register    345 endpoints, TNS     -2477 ps
    D          from register     28 endpoints, TNS      -292 ps
    SI         from port          3 endpoints, TNS       -64 ps
  capture: 1616 endpoints below 0, TNS -14073 ps
    D          from port        583 endpoints, TNS     -9023 ps
    SI         from register    684 endpoints, TNS     -2548 ps
    SRAM input from register    345 endpoints, TNS     -2477 ps
    D          from register      4 endpoints, TNS       -25 ps
  flow: 1631 endpoints below 0, of which 5 below 0 in no sign-off mode (TNS -28 ps of -14389 ps)
  hold to find, every check: 16111 ps over 1681 endpoints
  hold to find, without the unconditional D and SI arcs: 14137 ps over 1619 endpoints

The flow's mode adds almost nothing: 5 endpoints and 28 ps of TNS fail in it alone (four
D pins and one SE pin under ``scan_clk``). The idea that ``scan_clk``, which reaches both
domains in that mode, adds hold checks across the crossings that repair then spends its
time on is not borne out. The hold to find is set by the sign-off modes: inputs that
enter registers straight from a port with a minimum input delay of 0 against the mean
clock arrival (most of the TNS), scan connections, and SRAM inputs.

Unconditional timing arcs
-------------------------

The scan flops' Liberty has hold and setup arcs on D with the conditions ``!SE*SI`` and
``!SE*!SI``, and one arc without a condition. Case analysis on ``test_scan_en`` disables
the conditioned arcs (``report_edges`` in ``shift`` reads "Disabled by constant"), but
the timer keeps the arc without a condition (``sta::cond_default_arcs_enabled`` reads 1).
So ``shift`` times D, which the flop does not sample there, and ``func`` and ``capture``
time SI the same way. Without those checks the hold to find would be 12% smaller (14,137
ps against 16,111 ps over the three modes). The sign-off command times these arcs as
the flow does, and this project leaves them in.

Where the time goes
-------------------

On the layout run of c62f8c3 (8 threads, same placement), the tree step took 1 h 42 min,
of which the hook after the tree took 1 h 41 min: setup repair 26 min, and hold repair
most of the rest. Hold repair found 19,820 endpoints within its 20 ps margin, brought
their TNS to about -131 ps within some 1,740 moves, and then spent its remaining buffers,
up to the cap of 4,000, at a worst slack of -13.4 ps and later -8.7 ps on the return
crossing's synchronizer inputs. The step ended at hold -8.23 ps on the estimate.

Not done
--------

The probe reads placement estimates only. Why hold repair cannot lift the synchronizer
inputs of ``u_return_fifo.u_read_to_write`` past about -9 ps has not been traced.
