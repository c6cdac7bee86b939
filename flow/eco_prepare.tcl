source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_detail_route.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]

# Routed parasitics, read by every hold session
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_1_eco_routed.spef

# Connections before the repair, so the routing session knows what changed
set channel [open $build/9_1_eco_connections.txt w]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    puts $channel [list [$net getName] [lsort $pins]]
}
close $channel

# Antenna check on the routed wires, for the diodes of the routing session
check_antennas -report_file $build/reports/eco_antenna_before.rpt

# Fillers come out, so the new buffers find room beside their loads
remove_fillers

write_db $build/9_1_eco_work.odb
