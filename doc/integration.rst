=================================
Marquetry-WPE integration notes
=================================

``wpe`` is a hard block with two on-chip clock controllers, a power grid up to M9,
and a routing obstruction on M7 that leaves every third track to you. The chip places
two copies, one per 200G port, from the same views. The copies share nothing, and each
has its own clocks, resets, APB window, translation port and event port.

Figures that name no run come from the signed-off layout of the RTL with 20 write
records and its sign-off run (*Layout and sign-off with 20 write records*).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 40

   * - Port
     - Rate and source
     - Root inside the block
     - Notes
   * - ``core_clk``
     - 1.0625 GHz, core PLL
     - ``u_occ_core``
     - South edge, beside ``scan_clk``
   * - ``host_clk``
     - 1.125 GHz, host-interface PLL
     - ``u_occ_host``
     - South edge, under the host unit
   * - ``pclk``
     - 100 MHz
     - ``u_apb_clock_mux``
     - North edge
   * - ``scan_clk``
     - 100 MHz, tester
     - All three roots
     - Hold it low in functional operation

The three functional clocks are asynchronous to each other and to ``scan_clk``. Each
PLL clock passes through its controller before reaching any register. The block has
no clock output and no divided clock at its boundary.

To match the neighbours' trees, the specification holds the insertion delay from the
clock pin through the controller to every register under 350 ps, and the skew within a
domain to 80 ps over every clock pin, registers and SRAMs alike, in every mode. The
SRAM clock pins come early on purpose, at most 55 ps before the latest register of
their domain at SS on the tree step's estimate. The figures below are those of
``make clock-tree`` on the signed-off layout, with the parasitics of the ECO stage's
extraction, one corner loaded at a time.

.. list-table:: Insertion and skew over every clock pin, signed-off layout
   :header-rows: 1
   :widths: 12 24 22 14 28

   * - Mode
     - Clock (pins)
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - At FF (ps)
   * - ``func``, ``capture``
     - ``core_clk`` (22,552)
     - 275.3 to 336.8
     - 61.5
     - 196.5 to 242.5, skew 46.0
   * - ``func``, ``capture``
     - ``host_clk`` (1,351)
     - 251.8 to 295.4
     - 43.6
     - 181.2 to 213.0, skew 31.8
   * - ``func``
     - ``pclk`` (234)
     - 153.6 to 163.6
     - 10.0
     - 94.8 to 103.2, skew 8.4
   * - ``shift``
     - ``scan_clk`` (24,137)
     - 271.8 to 333.3
     - 61.5
     - 192.2 to 239.5, skew 47.3
   * - ``capture``
     - ``scan_clk`` (234, the APB registers)
     - 307.5 to 317.5
     - 10.0
     - 192.2 to 200.6, skew 8.4

The SRAM clock pins span 275.3 to 308.5 ps on ``core_clk`` and 251.8 to 266.5 ps on
``host_clk`` at SS in ``func``, against registers from 302.6 ps and 262.7 ps. Balance
your trees to these figures.

Ports
=====

Every port is registered next to its pin. A budget is the part of the period used
outside the block, counted from the mean clock arrival at the block's port registers.
It applies to inputs and outputs alike, so you can budget your side of each interface
against the same arrival.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - Ports
     - Clock
     - Budget
     - Edge and layer
     - Neighbour
   * - ``s_axis_``
     - ``core_clk``
     - 425 ps
     - west, M4
     - Receive classifier
   * - ``m_axi_``
     - ``host_clk``
     - 480 ps
     - east, M4
     - Host interface, across the top
   * - ``xlat_``
     - ``core_clk``
     - 470 ps
     - north, M5
     - Address translation unit
   * - ``evt_``
     - ``core_clk``
     - 470 ps
     - north, M5
     - Event consumer
   * - ``apb_``, ``pclk``
     - ``pclk``
     - 4.0 ns
     - north, M5
     - APB interconnect
   * - ``test_scan_``
     - ``scan_clk``
     - 4.0 ns
     - south, M5
     - Tester
   * - ``test_mode``, ``test_occ_``
     - none
     - static or asynchronous
     - south, M5
     - Tester
   * - ``core_clk``, ``host_clk``, ``scan_clk``
     - none
     - none
     - south, M5
     - PLLs and tester
   * - ``rst_``
     - none
     - asynchronous
     - south, M5
     - Reset controller

``test_mode``, ``test_scan_en`` and the two pulse counts are static within each mode,
and ``test_occ_trigger`` is asynchronous. *Marquetry-WPE test control* describes how
the tester drives them.

*Marquetry-WPE pin order* lists the position of every pin and is generated from the
signed-off layout. ``core_clk`` and ``scan_clk`` are in the middle of the south
edge, at 143.1 and 144.1 um from the west corner (50% of the width). ``host_clk`` is at
247.1 um (86%), and ``pclk`` at 106.3 um on the north edge.

Routing over the block
======================

The outline is a 3:2 rectangle of 286.362 by 190.890 um, set at RTL freeze. Its size
is derived in *Marquetry-WPE specification*, section Sizes and margins.

Inside the outline the block routes signals on M2 to M7 and leaves every third M7 track to
you. M7 is vertical, with a pitch of 64 nm and its first track 16 nm from the block's
west edge. Your tracks are the first and every third one after it (x = 0.016 +
0.192 k um from the west edge, 1,492 tracks), and the LEF shows the other M7 tracks as
obstructions. You can route the MAC-to-host buses across the block on your tracks.

Place each copy so that its M7 tracks fall on the chip's M7 grid and your tracks are
the ones your buses use. Two copies in the same orientation leave you the same tracks
when their x origins differ by a multiple of 0.192 um.

.. list-table:: Orientations
   :header-rows: 1
   :widths: 14 86

   * - Orientation
     - Effect
   * - R0
     - Pin sides as specified and the M7 pattern above. Both copies should be placed
       in R0.
   * - MX
     - The M7 tracks are unchanged, but the north and south pins trade edges, which
       breaks the pin sides (APB, translation and events face the test side).
   * - MY
     - The stream and host ports trade edges, which breaks the pin sides. The die
       width is not a whole number of tracks, so the mirrored tracks sit 6 nm west of
       the unmirrored grid, and the copy must be moved by 6 nm to stay on it. Your
       tracks then lie at x = 0.074 + 0.192 k um from the mirrored copy's west edge.
   * - R180
     - Both of the above, which breaks the pin sides.

Power
=====

The block's grid has M1 and M2 rails, straps on M5 and M6, M8 straps 1.6 um wide with
VSS and VDD in turn every 5.4 um, and M9 straps 1.6 um wide at a 21.6 um pitch per net.
The supply pins are the M9 straps, 13 for VDD and 13 for VSS, and you join your grid
to them on M9 or from above. M7 carries only the block's single vias, on the tracks
that the block keeps.

The static IR-drop limit is 3% per rail (21 mV of 0.7 V), with the supply applied at
the M9 pins and each SRAM taken as 3 mW. Your drop down to those pins adds to the
block's, so the chip budget must leave the block its 3%. The signed-off layout reads
1.92% on VDD and 1.67% on VSS, an estimate on the typical-only SRAM models.

At TT, with the activity of the testbench's sustained workload at the signed-off
periods, one copy draws 125.9 mW. This is an estimate, because it rests on the
typical-only SRAM models and on the SRAM power taken for the IR-drop limit.

Resets
======

``rst_core_n``, ``rst_host_n`` and ``rst_apb_n`` are active low and asynchronous to
every clock. Each can be asserted alone while the other domains keep working. To clear
everything, including the state that survives a reset of one domain, you assert all
three together, overlapping. That reset also clears the record of busy ATU tags and of
the W beats owed to accepted AWs. Reset the ATU and the host interconnect with a reset
of all three domains, so that no translation response or W beat is owed across it. In
``test_mode`` the tester drives the internal resets directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum
   * - ``rst_core_n`` alone
     - 64 ``core_clk`` cycles (60 ns)
   * - ``rst_host_n`` alone
     - 64 ``host_clk`` cycles (57 ns)
   * - ``rst_apb_n`` alone
     - 16 ``pclk`` cycles (160 ns)
   * - All three together
     - 16 ``pclk`` cycles, overlapping

The clocks must run during a reset. The lengths are derived in *Marquetry-WPE
specification*, section Resets. After ``rst_core_n`` rises, ``s_axis_tready`` stays low
for at least 259 ``core_clk`` cycles while the contexts, keys and translation ways are
cleared.

After a core reset the stream source must restart at beat 0 of a packet. The block
takes the first beat it accepts as beat 0, and it cannot tell the rest of a packet cut
by its own reset from a new packet.

A host reset withdraws an AW that is waiting for ``m_axi_awready``, so your
interconnect must accept ``m_axi_awvalid`` falling without a handshake while
``rst_host_n`` is asserted. W beats owed to AWs already accepted still follow after the
reset, with WSTRB 0.

Views
=====

``make views`` builds the views after ``make signoff``, from the routed database and
the parasitics that sign-off reads, and writes them to ``build/views``. They are not
kept in the repository. The same target reads every view back and fails if one cannot
be read. OpenROAD reads the LEF, OpenSTA links each timing model with the boundary part
of each mode's constraints, OpenROAD times the netlist with the SS parasitics in every
mode and with the FF parasitics in ``func``, and KLayout reads the GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents and use
   * - ``wpe.gds``
     - Final layout, top cell ``wpe``
   * - ``wpe.lef``
     - Abstract with the pins, the M7 obstruction pattern and the M9 supply pins. Read it
       after the kit's technology LEF.
   * - ``wpe_slow.lib``, ``wpe_fast.lib``
     - Timing models at SS and FF in ``func``, each written in a separate session.
       They leave out the port driver, so that your driver applies.
   * - ``wpe.v``
     - Final netlist with scan, without physical-only cells
   * - ``wpe_slow.spef``, ``wpe_fast.spef``
     - Sign-off's extracted parasitics. The kit has one set of extraction rules, so the
       two files hold the same values and differ only in the corner they serve.
   * - ``wpe_func.sdc``, ``wpe_shift.sdc``, ``wpe_capture.sdc``
     - Constraints of each mode as sign-off reads them, with the port driver and with
       the port budgets resolved against the mean clock arrival at SS
   * - ``pin_order.rst``
     - Side, layer and position of each pin (*Marquetry-WPE pin order*), kept in
       ``doc/`` and regenerated by ``make pin-order``

To time the block flat, you read ``wpe.v`` with the kit's Liberty, ``wpe_slow.spef`` or
``wpe_fast.spef``, and the SDC of the mode. To time it as a cell, you read the Liberty of
the corner and keep from the SDC only the lines that name ports and clocks. The Liberty,
SPEF and SDC figures of the SRAMs rest on a typical-only model and are estimates.
