# Clock tree trial

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)

# Read the flow constraints
# The flow mode leaves the test controls free, so every leg of every controller is a clock path.
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(WPE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Build the trees as the flow's tree step does
source flow/scripts/tree_prepare.tcl
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)

# Legalize the tree buffers
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Balance the scan_clk legs with the tree built
set ::clock_tree_built 1
read_sdc $::env(WPE_SDC)
estimate_parasitics -placement
source flow/scripts/scan_legs.tcl
source flow/scripts/sram_clocks.tcl
detailed_placement

write_db $::env(TREE_ODB)
puts "tree: written to $::env(TREE_ODB)"
