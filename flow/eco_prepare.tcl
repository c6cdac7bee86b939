source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
# The first ECO round starts from the detailed routing, the second from the
# first round's result
read_db $build/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "9_detail_route.odb"}]
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]

# Routed parasitics, read by every hold session
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_1_eco_routed.spef

# A copy for each corner
# Sign-off reads the slow corner with 12% more capacitance and the fast one
# with 12% less, as wire_rc.tcl does for the estimates. The hold sessions read
# the same scaling, which each copy applies through the SPEF's capacitance unit.
set channel [open $build/9_1_eco_routed.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "9_1_eco_routed.spef: no '*C_UNIT 1 PF' line to scale"
    }
    set channel [open $build/9_1_eco_routed_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    puts "routed parasitics for the $corner corner: capacitance unit $scale pF"
}
unset text scaled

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

# Cells before the repair, with their masters and places
set channel [open $build/9_1_eco_cells.txt w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

write_db $build/9_1_eco_work.odb
