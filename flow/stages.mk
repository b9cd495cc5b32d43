# Stage dependencies on the hook scripts

# Redo a stage, and every later one, when a script that it sources changes
$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: flow/scripts/synth_memories.tcl
$(RESULTS_DIR)/2_1_floorplan.odb: flow/scripts/outline.tcl flow/scripts/scan_swap.tcl
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: flow/scripts/controllers.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: flow/scripts/pdn_vias.tcl flow/scripts/grid_check.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: flow/scripts/global_place_done.tcl flow/scripts/scan_stitch.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: flow/scripts/detail_place_done.tcl flow/scripts/supply_check.tcl
$(RESULTS_DIR)/4_1_cts.odb: flow/scripts/tree_prepare.tcl flow/scripts/clock_tree.tcl flow/scripts/post_cts.tcl \
  flow/scripts/scan_legs.tcl flow/scripts/sram_clocks.tcl
$(RESULTS_DIR)/5_1_grt.odb: flow/scripts/route_layers.tcl flow/scripts/route_repair.tcl
$(LOG_DIR)/6_report.log: flow/scripts/final_rc.tcl
