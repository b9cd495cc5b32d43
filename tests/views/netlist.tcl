# Netlist, parasitics and constraints read-back

set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# Link the netlist with the kit's views of the corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $out/wpe.v
link_design wpe
puts "views: wpe.v linked, [llength [get_cells *]] cells"

# Read the parasitics and the constraints
read_spef $out/wpe_$corner.spef
read_sdc $out/wpe_$mode.sdc
puts "views: wpe_$corner.spef and wpe_$mode.sdc read"

# Count the nets that the parasitics cover
report_parasitic_annotation

# Time the block
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
puts "views: read-back of wpe.v with wpe_$corner.spef and wpe_$mode.sdc done"
