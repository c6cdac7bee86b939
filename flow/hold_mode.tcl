set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner's views
# A session holds one corner only, as sign-off does. With both loaded, the
# forwarded clock clk_tx takes slow delays up to its divider at the fast corner
# and the link-out hold checks read several nanoseconds wrong.
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set io_suffix [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${suffix}.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_${io_suffix}.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_${macro_suffix}.lib
}

set work $build/[expr {[info exists ::env(ECO)] ? "9_1_eco_work.odb" : "7_hold_work.odb"}]
read_db $work
source $::env(FLOW_DIR)/wire_rc.tcl
source $::env(FLOW_DIR)/placement_procs.tcl
source_wire_rc $corner
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# One mode's hold
# The flow SDC gives way to the mode's sign-off constraints, which a session
# cannot unload, so every mode and corner gets a session of its own. Scan shift
# needs this most: its scan-in and scan-enable paths into clk_core flops miss
# hold at the fast corner, and the functional constraints never time them.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "hold before repair, mode $mode, corner $corner"
report_worst_slack -min

# On the routed database the extracted wires replace the estimates, and only
# the new buffers may move, so that the rest keeps its routing.
set block [ord::get_db_block]
if {[info exists ::env(ECO)]} {
    read_spef $build/9_1_eco_routed_$corner.spef
    puts "with routed parasitics of the $corner corner"
    report_worst_slack -min
    set existing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend existing $inst
            $inst setPlacementStatus LOCKED
        }
    }
}
# The SRAM pin buffers are dont_touch against later buffer removal, which
# also stops hold repair from buffering the nets into them (RSZ-3009), so
# the mark is lifted for this repair only.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
# The routed database gets a wider margin in the ECO's first round, since the
# ECO routes every net again after this repair. A new global routing took up
# to 0.33 ns of hold margin, and inside the kept guides it should take far
# less. The second round gives its own margin (HOLD_MARGIN).
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : ([info exists ::env(ECO)] ? 0.12 : 0.05)}]
# On the routed database the repair runs inside an incremental global routing,
# so that the nets it changes get new guides and the rest keep theirs.
if {[info exists ::env(ECO)]} {
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    global_route -start_incremental -allow_congestion
}
set before [placed_masters]
repair_timing -hold -hold_margin $hold_margin
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Hold buffers are legalized against the pins that they serve, and one that
# lands far is placed again near them. It stays even if it lands far again,
# since its delay is what the path needs.
if {[info exists ::env(ECO)]} {
    legalize_repair $before 50 0 .
    global_route -end_incremental -allow_congestion
    foreach inst $existing {
        $inst setPlacementStatus PLACED
    }
} else {
    legalize_repair $before 50 30 .
    optimize_mirroring
}
check_placement -verbose

if {![info exists ::env(ECO)]} {
    estimate_parasitics -placement
}
puts "after repair, mode $mode, corner $corner"
report_worst_slack -min
report_worst_slack -max

write_db $work
