source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/placement_procs.tcl
set block [ord::get_db_block]

# Setup sizing of the ECO's second round
# The first round's hold sessions see one corner at a time, and their delay
# cells can take a path past its setup limit at the slow corner. The routed
# extraction of the first round shows those paths, and sizing alone works on
# them, as in flow/eco_setup.tcl, with every other cell locked. The SRAM pin
# pass stays out: taking out a far pin buffer here stopped the session on
# EST-0104 (inconsistent parasitics state) after a first routed round.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
with_placed_cells_locked {
    detailed_placement
}
read_spef $build/9_1_eco_routed_slow.spef
report_worst_slack -max
report_tns

set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
set before [placed_masters]
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_buffering -skip_gate_cloning
legalize_repair $before 50 0
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Diodes off the old places of the cells taken back, as in flow/eco_setup.tcl
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -allow_congestion

write_db $build/9_1_eco_work.odb
