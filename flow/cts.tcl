source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/6_detail_place.odb
source $::env(FLOW_DIR)/timing_setup.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock tree
# The clock pad sits at the SW corner, about 1.3 mm from the middle of its
# loads. The builder's root wire from the pad is the trunk: it runs to the
# centre of the sinks with a buffer every 150 um and splits north and south
# from there. Leaves take at most 8 sinks because the IHP Liberty limits every
# pin, clocks included, to a fanout of 8.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -balance_levels -apply_ndr none -repair_clock_nets

# Trunk rule
# The trunk from the pad and the first levels below it carry the whole core
# clock over millimetres, so they route at double width and spacing to cut
# their delay and coupling. We follow the repeaters from the pad to the root
# and take the tree's nets down to level 2.
create_ndr -name clock_trunk -spacing *2 -width *2
set net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set trunk [list [$net getName]]
while {[llength [$net getITerms]] == 2} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    if {$next eq ""} {
        break
    }
    set net $next
    lappend trunk [$net getName]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^clknet_[0-2]_.*clk_p2c} $name] && ![string match *rx_clk* $name] && ![string match *sclk* $name]} {
        lappend trunk $name
    }
}
foreach name [lsort -unique $trunk] {
    assign_ndr -ndr clock_trunk -net $name
}
puts "trunk nets with the double rule: [join [lsort -unique $trunk]]"

# Timing after the tree
# Port budgets and the generated clock follow the tree, so the SDC is read
# again with propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Link-out hold
# Each word leaves on the clk_core edge that raises tx_clk, and the pad rises
# slower than it falls into 10 pF, so a falling data bit can reach its pin up
# to 1 ns ahead of the forwarded clock edge. Hold repair gives up on these
# pins (RSZ-0064), so every link-out pad gets six delay cells in front of it
# here, about 1.6 ns at the fast corner and 3.5 ns at the slow one, which
# setup can spare under its two-cycle path.
set link_out {tx_valid tx_sof}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend link_out tx_data_$bit
}
foreach name $link_out {
    foreach stage {0 1 2 3 4 5} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list u_pad_$name/c2p] \
            -buffer_name link_out_delay_${name}_$stage
    }
}
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/7_cts.odb
