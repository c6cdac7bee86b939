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
# dont_touch", in the first run of round five), so the mark is lifted for this
# repair only, as in the hold sessions.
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
# in runX, on the first update after repair_design's 210 buffers, where the
# full routing had no overflow). The final congestion report after the repair
# is what the make rule checks.
global_route -start_incremental -allow_congestion
with_placed_cells_locked {
    source $::env(FLOW_DIR)/sram_pins.tcl
}
legalize_changed $before
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set before [placed_masters]
repair_timing -setup -setup_margin 0.0
global_route -start_incremental -allow_congestion
# Legalization with a wider reach
# In runY four of the repair's 481 new or resized cells (repeaters in a full
# stretch of rows) found no site within the legalizer's default reach of 500
# sites and 100 rows, and the stage stopped (DPL-0036). The cells that
# legalize_changed locked are still locked after such a failure, so only the
# changed cells are placed again, with a wider reach.
set locked_before {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        lappend locked_before $inst
    }
}
if {[catch {legalize_changed $before} message]} {
    puts "legalization of the repaired cells failed: $message"
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && $inst ni $locked_before} {
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalized again with a reach of 2000 sites and 400 rows, [llength $locked] cells locked"
}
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
