source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Clocks as built
# With ideal clocks the setup repair would see neither the tree's skew nor
# the port budgets that follow the tree (-1.25 ns at tx_data[0] where
# sign-off reads +4.5 ns).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/placement_procs.tcl
set block [ord::get_db_block]

# This session runs before the ECO's hold sessions, so that the last change
# to the netlist before the routing is a hold repair in every mode.
#
# Every routed cell stays where it is: only the cells that this session sizes
# or adds are legalized, each with every other cell locked. A routed cell that
# moves takes its pins off the wires and guides that the ECO keeps, and in a
# run that let the legalizer shift 4,300 neighbours of the repaired cells, the
# ECO's routing still had 616 violations after ten iterations.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Setup repair on the routed extraction
# The resizer cannot work on a detailed-routed database here (it crashes in
# the global router's net callback), but it can inside this session's
# incremental global routing, as in the global routing stage. Buffer removal
# stays off, so the hold buffers of the sessions before stay in.
#
# The global-route estimate reads a routed database up to 0.3 ns away from
# its extraction (-0.70 ns with the platform's layer values and -1.24 ns
# with the fitted ones, where the extraction reads -1.04 ns). The repair
# therefore reads the extraction of the routed database, scaled to the slow
# corner, and only the nets that it changes take the estimate.
#
# Rebuffering stops here on nets whose kept guides miss a pin (RSZ-0074), so
# the repair sizes gates and swaps pins only.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental -allow_congestion

# SRAM pins again
# The pass of the global routing stage works on estimates, and the routed
# wires of some SRAM nets come out longer (94.6 fF on a coef_bank_1 A_DOUT
# pin against 64 fF, 0.60 ns of slew on a coef_bank_4 A_MEN). The same pass
# therefore runs again on the routed extraction of the slow corner, which
# the setup repair below reads too. Only the nets that they change take the
# estimate.
# The legalizer has to be set up in this session before insert_buffer asks it
# for a legal place (a division by zero in dpl::Opendp::pointOffMacro).
with_placed_cells_locked {
    detailed_placement
}
set before [placed_masters]
read_spef $build/9_1_eco_routed_slow.spef
with_placed_cells_locked {
    source $::env(FLOW_DIR)/sram_pins.tcl
}
legalize_repair $before 50 0
report_worst_slack -max
report_tns

# The SRAM pin buffers may be sized up here, since buffer removal is off: a
# buf_2 after a coef_bank_0 read data pin drove 121 fF with 0.39 ns of slew on
# the worst read path into lane 0.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
set before [placed_masters]
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_buffering -skip_gate_cloning
set taken_back [legalize_repair $before 50 0]

# Second repair
# The cells whose sizing was taken back for want of room stay as they are,
# and the repair works on the other cells of the same paths.
if {[llength $taken_back] > 0} {
    foreach name $taken_back {
        [$block findInst $name] setDoNotTouch 1
    }
    set before [placed_masters]
    repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    legalize_repair $before 50 0
    foreach name $taken_back {
        [$block findInst $name] setDoNotTouch 0
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Pin diodes of the new SRAM pin buffers
macro_pin_diodes

# Diodes off the old places of the cells taken back
# A diode that moved aside for a sized cell can stand where that cell returns
# when its sizing is taken back (wire9338 over macro_antenna_1499 in runW), so
# the diodes are legalized once more with every other cell locked.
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
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $build/9_1_eco_work.odb
