source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]

# SRAMs clocked early
# The worst setup paths of the routed design start at SRAM outputs (6.8 ns
# from the clock pin at the slow corner), and the balancing of the tree had
# put delay stages ahead of the SRAM leaves to match the registers. Those
# stages come out again, so each macro is clocked up to half a nanosecond
# before the registers that capture its data. Paths into the macros keep
# about 5 ns of setup, and their hold only gains.
set bypassed 0
foreach leaf [$block getInsts] {
    if {![string match sram_clock_leaf_* [$leaf getName]]} {
        continue
    }
    set input [$leaf findITerm A]
    set chain {}
    while {1} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set stage [$driver getInst]
        if {![string match clock_balance* [$stage getName]] || [llength [[$input getNet] getITerms]] != 2} {
            break
        }
        lappend chain $stage
        set input [$stage findITerm A]
    }
    if {[llength $chain] == 0} {
        continue
    }
    set source [$input getNet]
    [$leaf findITerm A] disconnect
    foreach stage $chain {
        set output_net [[$stage findITerm X] getNet]
        odb::dbInst_destroy $stage
        if {[llength [$output_net getITerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
    }
    [$leaf findITerm A] connect $source
    incr bypassed [llength $chain]
}
puts "balance stages taken out ahead of SRAM leaves: $bypassed"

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
