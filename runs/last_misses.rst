Last slew and hold misses
=========================

The sign-off run of the clean-checkout layout of 70fb299 (*Clock leaf span*) failed on
two items, each on one net or one path (its report, ``electrical`` and ``slack``)::

  slew/func/FF: 22 pins over; worst _226865_/B 0.3335 ns (at most 0.32), _215337_/B 0.3335 ns (at most 0.32)
  hold/capture/FF: -0.000136 ns (at least 0), apb_pwdata[14] to u_regs.request_wdata[14]$_DFFE_PP_/D;
    1 of 46999 endpoints miss, by 0.000136 ns in all

The same 22 pins, all on ``net19820``, fail at FF in every mode, and 5 at SS and 3 at TT
by under 0.5 ps.

Both were read again in a session of the timer that loads sign-off's own database,
libraries, FF parasitics and the ``capture`` constraints, as sign-off's timing step
does. It gave the same -0.14 ps and the same 22 pins.

The project's layout checks, which the clean-checkout run of 70fb299 had not reached,
ran on that layout afterwards (``make -k -j4 clock-tree cell-mix netlist-sims
pulse-sim layout-bad``, 21 min), and every one passed:

===================================  ==================================================
Check                                Result on the ECO layout of 70fb299
===================================  ==================================================
Clock trees (``make clock-tree``)    0 failed in every mode and corner; flop skew at SS
                                     35.3 ps (``core_clk``), 42.4 ps (``host_clk``),
                                     50.5 ps (``shift``); at FF 29.1, 34.6 and 58.4 ps;
                                     latest flop 338.4 ps (``func``), 329.5 ps
                                     (``shift``) at SS
Cell mix (``make cell-mix``)         start utilization 51.8%, end 53.8%, SLVT 8,751 of
                                     160,616 cells (5.4%)
Netlist simulations                  scan shift, four-state and capture pass
Pulse simulation with delays         44 of 44 windows at SS and at FF; shortest core
                                     phase 441.7 ps of 470.5 ps at SS (28.8 ps of
                                     distortion), shortest host phase 417.5 ps of 444.0 ps
Bad-input cases                      each check failed on its damaged input
===================================  ==================================================

Slew of net19820
----------------

The net is driven by ``place19821`` (BUFx10, LVT) at (88.8, 67.8) um, in one corner of
its 71 loads, the B inputs of AND2 gates in ``u_context`` spread over x = 72.5 to 89.3 um
and y = 46.5 to 69.4 um. The driver's output slew is 11.9 ps at FF. The routed wire is
136.4 um long (M2 42.2 um, M3 70.3 um, M4 23.9 um), holds 25.3 fF against 23.6 to
43.4 fF of pins, and adds 110.5 ps of delay to the far pins, where the slew reaches
333.5 ps. The wire sets the slew, so a stronger or faster driver barely moves it: the
driver swapped to SLVT in the same session gave 331.6 ps.

On the global-route database of the same run, with the stage's fitted layer values, the
far pin read 240.3 ps, with 25.0 fF of wire and 20.1 to 36.4 fF of pins. The slew
repair of the global-route stage keeps 20% under the limit, 256 ps, so it passed the
net, and the routed extraction read 39% more. Setup repair had moved 20 of the loads to
SLVT after the slew repair, and the ECO 4 more.

Fix: the global-route stage ends with a second slew repair, after setup and hold repair,
with a margin of 30% (``ROUTE_FINAL_SLEW_MARGIN``): a pin that reads 224 ps there stays
under 320 ps with the 39% gap. The repair splits or buffers a net as the resizer chooses,
and the detailed route that follows is the flow's own full route, so no routed wire is
edited.

The tail of the hook was replayed in a session of its own on the global-route database
of the 70fb299 run (the database of the hook before its last step), and the stage went
on from there with the flow's detailed route::

  route repair: before the final pass, fresh session, setup 1.8 ps (TNS 0.0 ps), hold 5.6 ps
  [INFO RSZ-0034] Found 60 slew violations.
  [INFO RSZ-0039] Resized 8 instances.
  [INFO RSZ-0038] Inserted 89 buffers in 52 nets.
  route repair: after the final slew repair, setup 1.8 ps (TNS 0.0 ps), hold 5.6 ps

The stage itself had read setup +0.9 ps at the same point, so the fresh session's
estimate differs by 0.9 ps.

Hold of the APB inputs in ``capture``
-------------------------------------

In ``capture`` and ``shift`` the APB registers run on ``scan_clk``, and the APB ports are
budgeted against that clock's mean arrival, with 0 ps of minimum input delay at
``u_regs.ind_data[1]$_SDFFE_PP0P_/CLK``. The capturing register sits on another leaf,
20 ps later, so the path from the port through ``input46`` and one AO21 (35 ps, both
LVT) meets 10 ps of uncertainty and 5.2 ps of library hold with nothing to spare. The
ECO stage times the flow's mode, in which the test controls are free and the APB ports
are budgeted against ``pclk`` alone, so it never saw this path; its worst hold at FF was
+3.1 ps.

The path has no SLVT cell to slow down. The capturing register's SLVT twin needs 1.9 ps
less hold: the same sign-off session read +1.88 ps with ``u_regs.request_wdata[14]`` on
SDFHx1 SLVT.

Fix: after the ECO stage, ``flow/scripts/eco_modes.tcl`` runs once in each sign-off mode
(``shift``, ``capture``, then ``func``) on the stage's database and extraction. It swaps
the logic of paths under ``ECO_MODE_HOLD_MARGIN`` (5 ps) of hold to LVT where setup
keeps ``ECO_VT_MARGIN``, as the stage does, and then swaps each capturing register of
the paths still under the margin to its other flavour, kept only where the endpoint's
hold rises and the register's outputs keep ``ECO_HOLD_MARGIN`` (10 ps) of hold. The
stage's extraction reads this path 2.7 ps above sign-off's (+2.6 ps against -0.14 ps),
hence the 5 ps margin. Functional setup is read again in the ``func`` step, last.

The first trial of the step, on the ECO layout of 70fb299, showed that the path cells
of a swap were counted from the first port of the path. Clocks are propagated, so a path
starts at its clock source, and a port's path starts at the clock of its budget's
reference register. In ``shift`` the step swapped 49 cells to LVT, among them the core
tree's root, trunk and leaf buffers, the APB tree and both clock controllers' select
cells. Its own timing then read -9.2 ps of hold at SS (+9.9 ps before) and -5,387 ps of
setup, and a fresh session on its database read the ``apb_pwdata[14]`` path at -6.4 ps of
hold at SS in ``shift``, with setup met. The cells are
now counted from the path's start point (``flow/scripts/eco_swaps.tcl``), in the ECO
stage too. With that fix the three steps, one after another on the same layout, read:

========  =================================  =========================================
Mode      Swaps                              After the step (stage's extraction)
========  =================================  =========================================
shift     no logic cell; 4 of 7 registers    setup +743.1 ps SS; hold +9.9 ps SS,
          (``u_regs.ind_req_*``)             +3.8 ps FF
capture   no logic cell; 3 of 6 registers,   setup +23.3 ps SS; hold +16.5 ps SS,
          ``u_regs.request_wdata[14]`` from  +3.8 ps FF
          +2.61 to +4.63 ps
func      none (0 of 3 registers helped)     setup +23.3 ps SS, as before the steps;
                                             hold +29.0 ps SS, +3.8 ps FF
========  =================================  =========================================

The paths left under 5 ps at FF are scan connections and functional paths at +3.8 ps,
which sign-off read at +3.77 ps on this layout.

Routed run with both fixes
--------------------------

The build of the clean-checkout run of 70fb299 (a fresh clone with an empty ``build/``,
at 8 threads, *Clock leaf span*) was carried on with the fixes, in the same clone:

1. The clone was brought to 86e3417 (the final slew repair), and the tail of the hook
   ran on its global-route database as above (6 min).
2. ``make all`` redid the detailed route (58 min, 26.0 GB, 0 violations after the last
   round) and the final report and GDS, 1 h 8 min in all.
3. The clone was brought to ac58a64 (the mode steps and the path-cell fix), and ``make
   signoff`` ran as one target: the ECO stage (12 min), its three mode steps (3 min
   each), the ECO's final report and GDS, then the sign-off command beside the
   clock-tree, cell-mix and netlist checks (78 min), and the pulse simulation and the
   bad-input checks after it.

The stages before global route are those of 70fb299, whose flow inputs 86e3417 and
ac58a64 do not change. The ECO stage, in the flow's mode on its own extraction::

  eco: before repair, slow corner, worst setup -7.9 ps, worst hold 9.3 ps
  eco: before repair, fast corner, worst setup 122.1 ps, worst hold 2.7 ps
  eco: setup swap, 646 cells swapped to SL, 1 swaps undone
  eco: hold swap, 0 cells swapped to L, 0 swaps undone
  eco: after routing, slow corner, worst setup 24.1 ps, worst hold 9.3 ps
  eco: after routing, fast corner, worst setup 123.5 ps, worst hold 2.7 ps
  eco: after routing, 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations

(The worst setup that the stage prints after its swaps and before its extraction,
-816.5 ps with no failing endpoint, is the timer figure already listed as not traced in
*ECO on the routed layout with the M6 reserve*; the extraction's figure follows it.)
The mode steps::

  eco shift: u_regs.ind_req_wdata[87]$_DFFE_PP_ to SDFHx1_ASAP7_75t_SL, hold at u_regs.ind_req_wdata[87]$_DFFE_PP_/D from 4.23 to 4.75 ps
  eco capture: u_regs.request_wdata[14]$_DFFE_PP_ to SDFHx1_ASAP7_75t_SL, hold at u_regs.request_wdata[14]$_DFFE_PP_/D from 2.45 to 4.44 ps
  eco capture: u_regs.request_wdata[21]$_DFFE_PP_ to SDFHx1_ASAP7_75t_SL, hold at u_regs.request_wdata[21]$_DFFE_PP_/D from 4.49 to 6.54 ps
  eco func: before the swaps, slow corner, worst setup 24.2 ps, worst hold 30.5 ps
  eco func: 0 of 3 capturing registers swapped

The sign-off command (``signoff run -j 8 --record``) ended with::

  SIGNOFF PASS wpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable outside the project's own checkout, and ``record`` wrote its
16 figures to ``runs/signoff.csv`` without comparing them. ``drc`` ran its deck on 116 of
the die's 580 windows, as before, with 45,230 markers on the 16 rules that stock blocks
break too. Against the run of 70fb299:

=============================  ==============================  ==============================
Figure                         Run of 70fb299                  With both fixes
=============================  ==============================  ==============================
Verdict                        SIGNOFF FAIL, 24 passed         SIGNOFF PASS
Setup at SS                    +22.4 ps                        +23.1 ps (``m_axi_wready`` to
                                                               ``u_buf_sram2`` ``ren_in``)
Hold at FF                     -0.136 ps in ``capture``        +1.73 ps in ``capture``
                                                               (``apb_pwdata[14]``), +2.66 ps
                                                               in ``func`` and ``shift``
Hold at SS and TT              +10.1 ps, +6.6 ps               +11.5 ps, +4.8 ps
Worst slew                     333.5 ps at FF, 22 pins over    307.4 ps at SS, 303.6 ps at
                                                               FF, no pin over 320 ps
Clock-pin slew at TT           43.65 ps                        43.69 ps
Port registers' spread (FF)    pass                            7.0 ps of 47.05 ps
                                                               (``core_clk``), 12.1 ps of
                                                               44.4 ps (``host_clk``)
IR drop                        1.27%                           1.27% VSS, 1.17% VDD
Power at TT (estimate)         123.0 mW                        123.0 mW
DRC, LVS                       pass                            pass
Cells, utilization, SLVT       160,616, 53.8%, 5.4%            160,705, 53.8%, 5.5%
=============================  ==============================  ==============================

The APB input path at FF in ``capture``, from sign-off's report (ns), with the capturing
register on SDFHx1 SLVT::

  Startpoint: apb_pwdata[14] (input port clocked by scan_clk)
  Endpoint: u_regs.request_wdata[14]$_DFFE_PP_
       1    7.5412    0.0153    0.0083    0.1657 v apb_pwdata[14] (in)
       2    1.8334    0.0079    0.0148    0.1805 v input46/Y (BUFx2_ASAP7_75t_L)
       1    0.6562    0.0057    0.0121    0.1927 v _199551_/Y (AO21x1_ASAP7_75t_L)
                      0.0125    0.0015    0.1776 ^ u_regs.request_wdata[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                0.0100    0.1876   clock uncertainty
                                0.0033    0.1910   library hold time
                                          0.0017   slack (MET)

The worst setup path is the host write-ready input into the read enable of
``u_buf_sram2`` at SS (an estimate, since the SRAM's view is typical only)::

  Startpoint: m_axi_wready (input port clocked by host_clk)
  Endpoint: u_buf_sram2.u_macro
                      0.1535    0.0675    0.9991 ^ u_buf_sram2.u_macro/ren_in (fakeregfile_128x64)
                               -0.0300    1.0722   clock uncertainty
                               -0.0500    1.0222   library setup time
                                          0.0231   slack (MET)

The project's checks in the same ``make signoff`` all passed. ``make clock-tree``: 0
failed in every mode and corner; flop skew at SS 37.1 ps (``core_clk``), 42.4 ps
(``host_clk``), 50.0 ps (``shift``), at FF 31.0, 34.7 and 58.1 ps; latest flop 340.6 ps
(``func``) and 329.2 ps (``shift``) at SS. ``make cell-mix``: start utilization 51.8%,
end 53.8%, SLVT 8,783 of 160,705 cells (5.5%). ``make netlist-sims``: scan shift,
four-state and capture pass on the ECO netlist. ``make pulse-sim``: 44 of 44 windows at
SS and at FF, shortest core phase 441.4 ps of 470.5 ps at SS with 29.1 ps of duty-cycle
distortion, shortest host phase 417.7 ps of 444.0 ps. ``make layout-bad``: every damaged
input was caught. ``make signoff`` ended with ``signoff: every step passed`` after 2 h
36 min.

``make views`` then ran in the same build (22 min) and wrote and read back the GDS, the
netlist, the LEF, Liberty and SPEF at SS and FF, and the SDC of each mode::

  views: GDS, netlist, LEF, Liberty and SPEF at each corner and the SDC of each mode in build/views, each read back

What was not checked
--------------------

- The tail of the global-route hook ran in a session of its own, not inside the stage,
  and its estimate differs from the stage's by 0.9 ps of setup. A fresh clone of the
  fixed flow runs the tail inside the stage, so its layout differs from this one. A
  fresh clone of ac58a64 (empty ``build/``, 8 threads) repeated the stage's figures up
  to hold repair exactly (setup +0.9 ps, hold +5.6 ps), and its final slew repair found
  the same 60 violations but inserted 106 buffers on 60 nets, ending at setup +0.9 ps
  and hold +3.5 ps on the estimate. That run was in its detailed route at the time of
  this record.
- The mode steps ran on the stage's extraction, not on sign-off's; TT is not read there.
- A swap in the ``shift`` step is checked against ``shift`` setup only; the ``func`` step
  reads functional setup afterwards but does not undo an earlier step's swap.
