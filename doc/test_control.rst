============================
Marquetry-WPE test control
============================

Each PLL clock of ``wpe`` enters an on-chip clock controller (``u_occ_core`` for
``core_clk``, ``u_occ_host`` for ``host_clk``). The controller synchronizes the
tester's trigger into its PLL domain with three flops, counts out the programmed
pulses and opens an integrated clock gate on the PLL leg for those pulses alone. In
``shift`` it selects ``scan_clk``. The PLL leg is gated off outside the pulse window,
so the select never switches while a clock is high. The APB domain has no controller,
and its clock mux takes ``scan_clk`` whenever ``test_mode`` is 1. The flops of the
controllers and of every synchronizer are not scanned.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Port
     - Timed against
     - Use
   * - ``test_mode``
     - static
     - 1 in ``shift`` and ``capture``. Selects ``scan_clk`` for the APB flops and lets
       the reset ports drive the internal resets directly.
   * - ``test_scan_en``
     - static in each mode
     - 1 in ``shift``. Selects ``scan_clk`` in both controllers and the scan input of
       every scan flop.
   * - ``test_occ_trigger``
     - asynchronous
     - A rising edge starts one capture window in each controller.
   * - ``test_occ_core_pulses[1:0]``
     - static in the window
     - Number of ``core_clk`` pulses in the window
   * - ``test_occ_host_pulses[1:0]``
     - static in the window
     - Number of ``host_clk`` pulses in the window
   * - ``test_scan_in[7:0]``
     - ``scan_clk``, 4 ns
     - Chain inputs
   * - ``test_scan_out[7:0]``
     - ``scan_clk``, 4 ns
     - Chain outputs

.. list-table:: Pulse counts
   :header-rows: 1
   :widths: 20 80

   * - Value
     - Pulses
   * - 0
     - None. The domain holds.
   * - 1
     - One
   * - 2
     - Two, one PLL period apart
   * - 3
     - Two, as for 2

Sequence
========

Each wait is a minimum, in cycles of the named clock at its pin. You can run
``scan_clk`` at up to 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Step
     - Action
     - Wait before the next step
   * - 1
     - Stop ``pclk`` low, hold ``scan_clk`` low and ``test_scan_en`` at 0, then raise
       ``test_mode``. The APB clock mux is a plain AND-OR select, which can glitch if a
       clock is high when its select changes.
     - 3 cycles of ``core_clk`` and of ``host_clk``, for each gate enable flop to
       close its PLL leg
   * - 2
     - Raise ``test_scan_en`` with ``scan_clk`` low, and shift the chains.
     - none after the last ``scan_clk`` fall
   * - 3
     - Set both pulse counts, then drop ``test_scan_en`` with ``scan_clk`` low.
     - 1 ``scan_clk`` period (10 ns), for the scan enable to settle at every flop
   * - 4
     - Raise ``test_occ_trigger`` and hold it high.
     - 10 cycles of ``core_clk`` (9.4 ns), during which both domains pulse
   * - 5
     - If the APB domain is to capture, give ``scan_clk`` one pulse (not at speed).
       Then lower ``test_occ_trigger``.
     - 4 cycles of ``core_clk`` and of ``host_clk`` (3.8 ns and 3.6 ns), for the
       synchronizers to see the trigger low
   * - 6
     - Raise ``test_scan_en`` with ``scan_clk`` low, unload and load the next pattern,
       and go on from step 3.
     -

Static inputs
-------------

You must hold the inputs below at the value given, for the time shown.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Input
     - Value
     - Held
   * - ``test_mode``
     - 1
     - From step 1 to the end of the test
   * - ``rst_core_n``, ``rst_host_n``, ``rst_apb_n``
     - 1
     - For the whole test, unless the pattern tests the resets
   * - ``pclk``
     - 0
     - While ``test_mode`` changes
   * - ``test_scan_en``
     - 0 in a window, 1 in shift
     - Changes only while ``scan_clk`` and ``test_occ_trigger`` are both low
   * - ``test_occ_core_pulses``, ``test_occ_host_pulses``
     - count of the pattern
     - From before ``test_scan_en`` falls in step 3 until it rises in step 6
   * - ``test_occ_trigger``
     - 0
     - For the wait of step 5 before the next rising edge

A controller takes its count when its synchronizer sees the trigger, so a count that
changes inside the window can give either value. A second rising edge of the trigger
inside a window restarts the count.

Trigger latency
---------------

Each controller samples the trigger on every rising edge of its PLL clock. If edge 1
is the first edge that samples it high, the count is loaded at edge 4, the gate enable
rises at edge 5, and the pulses are edges 6 and 7. No other PLL edge reaches the
domain. The first pulse therefore leaves the controller 5 to 6 PLL periods after the
trigger reaches the first synchronizer stage, and reaches the registers one insertion
delay later. A trigger edge that meets a PLL edge at the first stage may be taken one
cycle late, and the pulses then keep their width and spacing.

The two controllers pulse from unrelated PLL phases, and crossings between the
domains are not timed at speed. To keep a pattern deterministic, you must pulse only
one domain in a window and set the other count to 0, or mask the flops that capture
across a domain boundary.

Timing modes
============

Each of the three sign-off modes is set by case analysis on the test controls, and
each is timed at SS for setup and at SS and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Mode
     - Case analysis
     - What is assumed
   * - ``func``
     - ``test_mode`` 0, ``test_scan_en`` 0
     - The PLL clocks pass the controllers at 941 and 888 ps. ``scan_clk`` is not
       declared and must be held low.
   * - ``shift``
     - ``test_mode`` 1, ``test_scan_en`` 1
     - Every scanned flop runs on ``scan_clk`` at 10 ns with 300 ps of setup
       uncertainty. The chain ports and every functional port are timed on
       ``scan_clk``, each with its own budget.
   * - ``capture``
     - ``test_mode`` 1, ``test_scan_en`` 0
     - Each pulse pair is timed as two PLL edges one period apart, as in ``func``.
       The APB flops run on ``scan_clk``. The trigger and the pulse counts are bounded
       by one PLL period to the controllers. The chain ports need only settle within a
       cycle.

Mode changes are not timed. Steps 1, 3 and 6 rely on ``scan_clk`` being low and the
PLL legs being gated off while the selects change, and the pulse simulation checks both
select edges.

Pulse simulation
================

``make pulse-sim`` simulates capture on the routed netlist, with the delays that
OpenSTA writes from the sign-off parasitics (late delays at SS, early ones at FF). Both
PLL clocks run at their rates. The testbench first lets the controllers pass the PLL
clocks for 100 ns, and the shortest high or low phase seen in each domain becomes the
shortest phase allowed in capture. It then runs 44 capture windows, each containing
both edges of ``test_scan_en``. These are eleven cases, each at four phases of the
trigger and ``test_scan_en`` edges against a PLL clock. Seven cases pulse one domain
alone with a count of 1, 2 or 3, or pulse neither, and four pulse both domains. In the
worst phase each edge reaches the first synchronizer stage or the select cell together
with the PLL edge.

The probes are each controller's output and the clock pins of four far leaves of each
tree. A window fails on a wrong count, a pulse spacing other than the PLL period, a
phase shorter than the one measured with the PLL clocks passing, an unknown value, or
an edge in the held domain. Any SDF error or warning also fails the run.

The simulation passed at both corners on the routed netlist with the M6 reserve
(*Routed run with the M6 reserve*, section Project checks). Duty-cycle distortion is
half the PLL period less the shortest phase.

.. list-table:: Capture pulse simulation, routed netlist with the M6 reserve
   :header-rows: 1
   :widths: 12 12 24 28 24

   * - Corner
     - Domain
     - Duty-cycle distortion
     - Shortest phase
     - Windows
   * - SS
     - core
     - 29.7 ps
     - 440.8 ps of 470.5 ps
     - 44 pass
   * - SS
     - host
     - 24.3 ps
     - 419.7 ps of 444.0 ps
     - 44 pass
   * - FF
     - core
     - 14.3 ps
     - 456.2 ps of 470.5 ps
     - 44 pass
   * - FF
     - host
     - 11.1 ps
     - 432.9 ps of 444.0 ps
     - 44 pass

``make layout-bad`` holds the clock gate of one controller open, and the simulation
then fails, on this netlist as on that of c10d0d1.

Chains
======

The eight chains run from ``test_scan_in[n]`` to ``test_scan_out[n]`` and are
stitched in the layout. Each chain stays within one clock domain. Every domain gets one
chain and the rest go to the domains with the longest chains, so the core domain takes
most. Within a domain the flops are ordered by location. The scan step of each flow run
reports the chain lengths. On the routed layout with the M6 reserve the longest chain
has 3,568 flops, which take 35.7 us to load at 100 MHz.

ASAP7 scan flops have only an inverted output (QN), so every link of a chain inverts.
``test_scan_out[n]`` shows the last flop's QN, and your pattern tool must account for
the inversion at every link.

The SRAMs carry no test logic inside the block, and their contents are not in the
chains.
