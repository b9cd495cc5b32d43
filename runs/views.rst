Hand-off views and bad-input layout checks
==========================================

``make views`` writes the block's hand-off views from the routed database and
sign-off's parasitics, then reads every view back in a tool of its own. It ran on the
routed layout of c10d0d1 at two threads (``HANDOFF_THREADS=2``) in 22 min 4 s and
passed. This was its first complete run on a layout of the closure flow. No change to
the writing scripts or the targets was needed. Each Liberty view was written in its own
session with one corner loaded, because a model written with several corners loaded
takes the slow clock-to-output at the fast corner too. The two models differ as they
should. At ``xlat_req_tag[0]`` in ``func`` the model gives an arrival of 561.53 ps at SS
and 351.58 ps at FF.

The first run read the constraints into every Liberty session with seven warnings. Six
came from the SRAM derate lines, which name library cells that the model does not
contain, and one from ``current_design``, which names the block instead of the wrapper
top. The read-back now leaves these lines out, with the lines on inner pins, cells and
nets. The netlist check also prints the parasitic annotation. ``make views-read`` was
then run again on the same views in 7 min 52 s (largest session 2.6 GB) and passed with
no warning in the ``func`` and ``capture`` sessions. The ``shift`` sessions keep four
warnings, which say that ``scan_clk`` has no common period with ``core_clk`` or
``host_clk``.

Views
-----

The views are in ``build/views``. Sizes are in bytes.

=====================  ===========  ===========================================================
View                   Size         Read-back
=====================  ===========  ===========================================================
``wpe.gds``            230,638,658  KLayout: top cell ``wpe`` 286.362 x 190.890 um, 175 cells
``wpe.lef``            209,594      OpenROAD over the kit's technology LEF: 907 signal pins,
                                    2 supply pins, 1,503 obstructions, 1,491 of them on M7,
                                    each over two of the block's tracks
``wpe_slow.lib``       773,828      OpenSTA with each mode's SDC: 907 ports linked, timed,
                                    0.63 V and 100 C
``wpe_fast.lib``       772,151      OpenSTA with each mode's SDC: 907 ports linked, timed,
                                    0.77 V and 0 C
``wpe.v``              18,463,857   OpenROAD with the kit's LEF and Liberty: 154,775 cells
                                    linked, timed with SS parasitics in every mode and with
                                    FF parasitics in ``func``
``wpe_slow.spef``      303,422,762  read with the netlist: 24 unannotated drivers
``wpe_fast.spef``      303,422,762  read with the netlist: 24 unannotated drivers
``wpe_func.sdc``       916,439      read with both Liberty views and the netlist
``wpe_shift.sdc``      395,389      read with both Liberty views and the netlist at SS
``wpe_capture.sdc``    917,357      read with both Liberty views and the netlist at SS
=====================  ===========  ===========================================================

The 24 unannotated drivers have no load and so no wire. They are the outputs of the 19
clock-tree dummy loads (``clkload0`` to ``clkload18``) and five unused SRAM read bits
(``u_context.u_ctx_sram0.u_macro/rd_out[63]`` and ``rd_out[60]`` to ``rd_out[63]`` of
``u_ctx_sram1``). The netlist timing agrees with sign-off's figures for the same layout::

  views: read-back of wpe.v with wpe_slow.spef and wpe_func.sdc done
  worst slack max -47.79   (u_xlat.u_xlat_way1.u_macro/wd_in[40])
  worst slack min -10.02   (u_host.burst_rows[1][104]$_DFFE_PP_/SI)

  views: read-back of wpe.v with wpe_fast.spef and wpe_func.sdc done
  worst slack max 75.02
  worst slack min -41.81   (u_host.burst_rows[0][101]$_DFFE_PP_/SI)

Bad-input layout checks
-----------------------

``make layout-bad`` ran on the same layout in 28 min 21 s and passed. Each check failed
on its damaged input and named the fault.

=====================  ==============================================  ========================================================  ========
Target                 Damage                                          Failure reported                                          Time
=====================  ==============================================  ========================================================  ========
``clock-tree-bad``     ``u_ingress.bad_first`` moved from              ``FAIL  func slow core_clk skew 238.7 ps over 21444        2 min
                       ``core_tree_leaf_35_net`` to the root net       pins, limit 80`` and insertion 394.4 ps, 2 failed
``cell-mix-bad``       every third LVT cell, fill included, swapped    ``FAIL  slvt_share  59492 of 162256 cells, 36.7%,          0.5 min
                       to its SLVT twin                                limit 25%``
``scan-shift-bad``     ``u_coalescer.record_rows[1][19]`` takes        ``SCAN FAIL: 1 chains``, misses on chain 3 from cycle      7 min
                       the scan input of ``record_rows[1][78]``        3567
``fourstate-bad``      data pin of the first core reset synchronizer   ``FAIL s_axis_tready is x at 162.504 ns``,                 3.5 min
                       stage left open                                 ``FOURSTATE FAIL: 9 checks``
``capture-bad``        test enable of ``u_occ_core.u_gate.u_icg``      ``FAIL core pulses: 85, expected 1``,                      2.5 min
                       tied high                                       ``CAPTURE FAIL: 26 checks``
``pulse-sim-bad``      the same gate on the SS pulse netlist, with     ``FAIL core select pulses: 87, expected 1``,               13 min
                       SS delays annotated                             ``PULSE FAIL: 955 checks in 44 windows``
=====================  ==============================================  ========================================================  ========

Note that the damaged pulse run also refuses one SDF line, because the tied test enable
no longer has the interconnect that the SDF names::

  SDF ERROR: build/pulse/bad/sim/wpe.sdf:147: Could not find intermodpath!
  PULSE FAIL: annotation refused

The target reads the pulse failures themselves (``FAIL core``), so it does not rest on
that refusal.

Not checked
-----------

- The SS and FF parasitics are one extraction. Sign-off writes the same file under both
  names, so the FF netlist timing uses SS wire values.
- The netlist is timed with FF parasitics in ``func`` only. FF ``shift`` and ``capture``
  are timed with the Liberty models alone.
- The slacks of the Liberty read-back are not sign-off figures. The boundary constraints
  count the port budgets from the clock edge at the port, while the model's arcs carry the
  insertion delay, so the model shows -120.53 ps at ``xlat_req_tag[0]`` and -202.99 ps of
  input hold at ``xlat_rsp_ppn[2]`` at SS in ``func``. Whether the model's arcs already
  hold the 5% derate, which the boundary constraints apply again, was not checked.
- The LEF pins were not compared with the GDS, and the GDS read-back checks only the top
  cell and its size. DRC and LVS are sign-off's.
- In the damaged pulse run the printed phases go wrong after the 23rd pulse of a window
  (a low phase of -29649.1 ps before rise 24). A passing run has at most two pulses in a
  window, so this affects only the failure report.
