source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_scan_stitch.odb
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/placement_procs.tcl

# Netlist cells
# Buffers that the repairs add are tagged afterwards, so that the floorplan
# check can tell them from the netlist's own cells when it measures the
# starting utilization.
set block [ord::get_db_block]
set netlist_cells [dict create]
foreach inst [$block getInsts] {
    dict set netlist_cells [$inst getName] 1
}

source $::env(FLOW_DIR)/clock_gates.tcl
estimate_parasitics -placement

# Electrical and timing repair
# The IHP Liberty caps fanout at 8, so the wide broadcasts (command word,
# BIST bus, resets, scan enable) get buffer trees here.
repair_design

# Clock gate enables: planned trees in place of the fanout repair's buffers
source $::env(FLOW_DIR)/gate_enables.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0

# Rebuffer chains
# repair_timing strings dozens of rebuffer cells along some side paths (one
# lane path got 60) and then gives up on them. We take out every rebuffer that
# only feeds from another one and size again without buffering. The list is
# never empty when remove_buffers runs: bare, it strips every buffer.
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        } else {
            incr loads
        }
    }
    if {[string match rebuffer* $driver] && $loads == 1} {
        lappend chained [$inst getName]
    }
}
puts "rebuffer chains: [llength $chained] buffers"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
repair_timing -setup -setup_margin 0.0 -skip_buffering

# The sizing above leaves some SRAM inputs past their 0.6 ns slew limit, so
# the electrical repair runs once more with a margin.
repair_design -slew_margin 20

# SRAM pins: a planned tree for the BIST op bus, buffers on the data outputs
# and at slow inputs, to the macros' own Liberty limits
source $::env(FLOW_DIR)/sram_pins.tcl

# Repair tags
foreach inst [$block getInsts] {
    if {![dict exists $netlist_cells [$inst getName]]} {
        odb::dbBoolProperty_create $inst placement_repair 1
    }
}

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

write_db $build/6_detail_place.odb
write_def $build/6_detail_place.def
