source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/4_pdn.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Global placement
# The target density sits a little above the 54% starting utilization, so
# cells spread evenly through the channels and columns. Timing-driven mode
# stays off because its rebuffering aborts on this design (an assertion in
# OpenSTA's RequiredCmp::requiredsSave, on one thread as on eight), so timing
# is repaired after placement instead.
global_placement -routability_driven -density 0.62

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db $build/5_global_place.odb
