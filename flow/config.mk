# Marquetry-WPE flow settings

export DESIGN_NAME     = wpe
export DESIGN_NICKNAME = wpe
export PLATFORM        = asap7
export NUM_CORES       = 8

# Sources
export SYNTH_HDL_FRONTEND = slang
ifneq ($(wildcard design.json),)
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
export VERILOG_FILES = rtl/wpe_pkg.sv $(filter-out rtl/wpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Constraints
# SDC_FILE is erased after synthesis, so the hooks that read the constraints again use WPE_SDC.
export SDC_FILE     = flow/constraints/wpe.sdc
export WPE_SDC      = $(SDC_FILE)
export SIGNOFF_MODE = flow

# Macros
MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The macros have one typical view, so it serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Map at the slow corner without the stock adder map or the Yosys ABC pass. ABC_AREA = 1 would
# also map for delay, but with far more SLVT cells than the 25% allowed.
# Keep the design flat, so that the one-cycle decision loop through the context, translation and
# commit units is optimized as one piece of logic.
# Keep the RTL state encoding. Recoded to one-hot, u_coalescer.cur_slot also kept its binary
# register under a generated name, and the RTL comparison paired the wrong bits.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_memories.tcl

# Floorplan
# Remove the ABC buffers instead of repairing setup before placement. Without wires that repair
# only stalled on paths that are too deep, once for over 15 minutes, and placement repairs again.
export REMOVE_ABC_BUFFERS      = 1

# Freeze outline
# Keep the outline set at RTL freeze (7998425) from 52% starting utilization at 3:2. The outline
# step prints what the target would give for the current netlist.
export DIE_AREA                = 0 0 286.362 190.890
export CORE_AREA               = 2.16 2.16 284.202 188.730
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT             = 1.5
export CORE_MARGIN_UM          = 2.16
export PRE_FLOORPLAN_TCL       = flow/scripts/outline.tcl
export IO_CONSTRAINTS          = flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL     = flow/scripts/floorplan.tcl
export MACRO_ROWS_HALO_X       = 2.16
export MACRO_ROWS_HALO_Y       = 2.16
export TAPCELL_TCL             = flow/scripts/tapcell.tcl
export PDN_TCL                 = flow/scripts/pdn.tcl
export POST_PDN_TCL            = flow/scripts/pdn_vias.tcl

# Scan
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export SCAN_CHAINS        = 8
export SCAN_DOMAINS       = core u_occ_core host u_occ_host apb u_apb_clock_mux

# Placement
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_done.tcl

# Clock tree
# The tree step builds the core and host trees as H-trees of BUFx24 trunk buffers from the
# controllers, four branches a level, with three levels below the core tree's centre (62 taps) and
# two in the host tree. Each tap drives BUFx16f leaf buffers of at most TREE_LEAF_SINKS registers,
# and its own buffer is chosen by its count of leaves (TREE_TAP_BUFFERS). Each SRAM clock gets its
# own buffer TREE_*_SRAM_STAGES stages above the register clock pins.
# Limit a leaf's clock pins to a span (width plus height) of 45 um, to split the wide leaves under
# the large taps of the host tree. One of them, 31 registers in two rows 30 um apart, read 61.6 ps
# of slew at TT on the placement estimate and 75.8 ps routed, against 60 ps. Within 45 um, as 742
# of 749 leaves already were, the slowest leaf reads 32.3 ps.
# The stock tree builder builds only the APB tree. Its root nets keep the default rule, because
# timing repair after the tree can stop on a non-default rule (ODB-0445).
export TREE_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export TREE_LEAF_BUFFER  = BUFx16f_ASAP7_75t_SL
export TREE_LEAF_SINKS   = 40
export TREE_LEAF_SPAN    = 45
export TREE_CORE_LEVELS  = 3
export TREE_HOST_LEVELS  = 2
export TREE_CORE_SRAM_STAGES = 3
export TREE_HOST_SRAM_STAGES = 2
export TREE_SRAM_BUFFER  = BUFx16f_ASAP7_75t_SL
# Hold each SRAM clock at most TREE_SRAM_LEAD ps ahead of its domain's latest register, at SS on the
# placement estimate of the tree step. Skew over every sink must stay within 80 ps, and the span
# over all sinks grew by 13.8 ps from that estimate to the routed layout with the M6 reserve.
export TREE_SRAM_LEAD         = 55
export TREE_SRAM_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export TREE_TAP_BUFFERS  = 2 BUFx4_ASAP7_75t_SL 4 BUFx8_ASAP7_75t_SL 8 BUFx12_ASAP7_75t_SL \
  12 BUFx16f_ASAP7_75t_SL 1000 BUFx24_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -clk_nets {apb_clk_int} -root_buf BUFx12_ASAP7_75t_SL -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL  = flow/scripts/tree_prepare.tcl
export PORT_BUFFER  = BUFx4_ASAP7_75t_SL
export POST_CTS_TCL = flow/scripts/post_cts.tcl

# Delay cell of the scan_clk legs
export SCAN_LEG_BUFFER = BUFx2_ASAP7_75t_L

# Timing repair after the tree
# Skip the stock repair after the tree. The hook repairs instead with the tree latencies in the
# port budgets, setup first and then hold at both corners.
# Cap hold buffers at 2.5% of the cells. Hold repair reaches a floor of about -3,250 ps TNS after
# some 3,000 buffers, and later buffers change nothing (6,124 buffers at a cap of 4%). The misses
# left go to the ECO stage on the routed layout.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SETUP_PASSES       = 30
export CTS_SETUP_TNS          = 50
export HOLD_SLACK_MARGIN      = 20
export HOLD_BUFFER_PERCENT    = 2.5

# Skip the metrics reports before the end
# With the test controls free, test_mode selects the clocks ahead of the port reference pins, and
# the stock reports can then run without end.
export SKIP_REPORT_METRICS = 1

# Routing
# Skip the stock repair at global route, because its setup repair has no pass cap. The hook repairs
# slew, capacitance, setup and hold on the global-route parasitics instead, each within a cap.
# The 45 ps setup margin covers the global-route estimate, which with the fitted layer values was
# up to 44.5 ps optimistic over the worst 100 paths of the base layout. The slew margin covers the
# same gap.
export MIN_ROUTING_LAYER          = M2
export MAX_ROUTING_LAYER          = M7
export SKIP_INCREMENTAL_REPAIR    = 1
export PRE_GLOBAL_ROUTE_TCL       = flow/scripts/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL      = flow/scripts/route_repair.tcl
export ROUTE_SLEW_MARGIN          = 20
export ROUTE_CAP_MARGIN           = 20
export ROUTE_SETUP_MARGIN         = 45
export ROUTE_SETUP_PASSES         = 20
# Repair setup on the worst 15% of the endpoints. At 10 to 25 iterations a minute, half of the 4,671
# endpoints below the 45 ps margin would have taken over two hours.
export ROUTE_SETUP_TNS            = 15
# Give both repairs a count of moves, because on the run of 7482c29 setup repair took 2.5 hours
# and hold repair spent 900 moves on one scan input at -28.6 ps. The counts are not exact stops.
# In the run of c10d0d1 setup repair made 1,051 moves in 50 minutes, and hold repair passed 1,100
# moves at one scan input.
export ROUTE_SETUP_ITERATIONS     = 600
export ROUTE_HOLD_MARGIN          = 10
export ROUTE_HOLD_BUFFER_PERCENT  = 2
export ROUTE_HOLD_ITERATIONS      = 400
# Repair slew once more after setup and hold, with a 30% margin that keeps pins under 224 ps on
# this estimate. That leaves room for the 39% that the routed wire of a 71-load net added on the
# run of 70fb299 (240.3 ps here, 333.5 ps at FF in sign-off).
export ROUTE_FINAL_SLEW_MARGIN    = 30

# Stop detailed routing after 30 rounds instead of 64, to end a run that does not converge.
export DETAILED_ROUTE_END_ITERATION = 30

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/final_rc.tcl

# ECO on the routed block
# The stage times on the flow's final extraction, which uses the platform rules. It swaps the logic
# of paths within ECO_VT_MARGIN ps of setup from LVT to SLVT where hold through the cell keeps
# ECO_HOLD_MARGIN ps. That margin covers the changed nets, which are timed on placement estimates
# until they are routed. Paths under ECO_HOLD_REPAIR_MARGIN ps of hold go back to LVT where setup
# keeps ECO_VT_MARGIN, and hold repair buffers the rest, up to ECO_HOLD_BUFFER_PERCENT of the cells.
export ECO_VT_MARGIN           = 25
export ECO_HOLD_MARGIN         = 10
export ECO_HOLD_REPAIR_MARGIN  = 2
export ECO_HOLD_BUFFER_PERCENT = 1
# A hold step in each sign-off mode follows the stage and swaps the paths under ECO_MODE_HOLD_MARGIN
# ps on the stage's extraction. That extraction read the APB input path of the 70fb299 run 2.7 ps
# above sign-off's, hence 5 ps.
export ECO_MODE_HOLD_MARGIN    = 5

# Leave the stage's own route off, so that it only swaps threshold voltages and changes no wire. On
# the layout with the M6 reserve that route stopped at the same 50 violations in its third and
# fourth attempts (shorts of the split leaf, of a hold buffer and of two scan inputs), and it stays
# off until their cause is found.
# With ECO_ROUTE = 1 the stage also splits slow clock leaves, buffers hold misses and routes the
# changed nets. A route that leaves violations, or stops on a pin without an access point, unroutes
# the nets it names and runs again, up to ECO_ROUTE_ATTEMPTS times of ECO_ROUTE_ITERATIONS rounds.
export ECO_ROUTE               = 0
export ECO_ROUTE_ATTEMPTS      = 5
export ECO_ROUTE_ITERATIONS    = 8

# Split a clock leaf with registers over ECO_CLOCK_SLEW ps at SS. The 60 ps limit applies at TT
# but is held at SS too, because the slow edge at the end of a long leaf wire is set by the wire
# (156.2 ps at SS against 155.8 ps at TT on c10d0d1).
export ECO_CLOCK_SLEW          = 60
export ECO_CLOCK_BUFFER        = BUFx8_ASAP7_75t_SL

# Split a signal net whose loads read over ECO_SLEW_SPLIT ps at either corner, 10% under the
# cells' 320 ps limit (ECO_SLEW_LIBERTY), by a buffer for each group of at most ECO_SLEW_GROUP of
# those loads, and route the changed nets, whatever ECO_ROUTE says. The margin covers the gap
# between the stage's extraction and sign-off's.
export ECO_SLEW_SPLIT          = 288
export ECO_SLEW_LIBERTY        = 320
export ECO_SLEW_GROUP          = 32
export ECO_SLEW_BUFFER         = BUFx8_ASAP7_75t_SL
