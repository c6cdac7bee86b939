source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]

# Rebuffer chains
# Setup repair at global route strings rebuffer cells along some SRAM read
# paths (five buf_1 in a row on the worst one). Chained rebuffers come out by
# exact list. A setup repair on the routed database is not possible here: its
# first cell swap crashes in the global router's database callback
# (GlobalRouter::addDirtyNet), in this session as in the extraction session.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $build/9_1_eco_routed.spef
report_worst_slack -max
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] \
            && [llength [$net getITerms]] == 2} {
        lappend chained [$inst getName]
    }
}
puts "rebuffer chains: [llength $chained] buffers"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
report_worst_slack -max
report_tns

write_db $build/9_1_eco_work.odb
