set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

# One corner's views
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set io_suffix [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${suffix}.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_${io_suffix}.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_${macro_suffix}.lib
}

read_db $build/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Routed parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "routed timing before the ECO, corner $corner"
report_worst_slack -max
report_worst_slack -min

# Repair on the routed design
# The flow SDC leaves the test pins free, so one session covers the
# functional paths and the scan-shift paths. Fillers come out so that new
# buffers find room, and every net that a repair touches is routed again.
remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
    repair_design
    repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
detailed_route -output_drc $build/reports/eco_${corner}_drc.rpt -verbose 1
global_connect

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "routed timing after the ECO, corner $corner"
report_worst_slack -max
report_worst_slack -min

write_db $build/$::env(ECO_OUT).odb
