source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_2_eco.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set_propagated_clock [all_clocks]

# Supplies of the filler and repair cells
source $::env(FLOW_DIR)/supplies.tcl
connect_supplies
check_placement

# Hand-off views
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog $build/10_final.v
write_verilog -include_pwr_gnd $build/10_final_pg.v

# Routed timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
