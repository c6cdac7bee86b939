source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/7_hold.odb
# Port budgets follow the built tree, as in the clock tree stage
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/placement_procs.tcl
set_propagated_clock [all_clocks]

# Layer capacity
# Total usage is under 20%, and the overflow of the first runs came from the
# macro walls, which the corridors opened. Larger reserves overflowed again
# over the bank rows (0.65 on Metal2 and 0.5 on Metal3, and 0.3 on every
# layer), so Metal2 keeps 0.3 and the layers above less.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# A routing with overflow is still written, with its congestion report, so
# that the cause can be read; the make rule stops on it before detailed routing.
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair on routed estimates
# Nets that the routes made longer than placement assumed get buffered or
# sized here. Each repair moves cells, so the moved nets are routed again.
estimate_parasitics -global_routing
# The SRAM pin buffers are dont_touch against later buffer removal, and a net
# into one of them then stops repair_design outright (RSZ-3006, "load pin is
# dont_touch"), so the mark is lifted for this repair only, as in the hold
# sessions.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
set before [placed_masters]
repair_design
foreach inst $kept {
    $inst setDoNotTouch 1
}
# An incremental routing stops on congestion unless it is allowed (GRT-0232
# on the first update after repair_design's buffers, where the full routing
# had no overflow). The final congestion report after the repair is what the
# make rule checks.
global_route -start_incremental -allow_congestion
with_placed_cells_locked {
    source $::env(FLOW_DIR)/sram_pins.tcl
}
legalize_repair $before
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set before [placed_masters]
repair_timing -setup -setup_margin 0.0
global_route -start_incremental -allow_congestion
legalize_repair $before
macro_pin_diodes
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repaired.rpt

# Antennas
with_placed_cells_locked {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
}
check_antennas

# Timing with routed estimates
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/8_global_route.odb
