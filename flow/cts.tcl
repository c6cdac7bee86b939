source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/6_detail_place.odb
source $::env(FLOW_DIR)/timing_setup.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins
# The builder puts macro clock pins on a macro tree of their own, which clocked
# the SRAMs about 2 ns ahead of the flops, and it skips A_BIST_CLK and
# B_BIST_CLK (no check in the Liberty). We take all four kinds off the core
# clock net here and hang them on leaves of the register tree after the build.
set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# Clock tree
# The clock pad sits at the SW corner, about 1.3 mm from the middle of its
# loads. Leaves take at most 8 sinks because the IHP Liberty limits every pin,
# clocks included, to a fanout of 8. A buf_16 stage costs about 0.11 ns and
# 450 um of clock wire about 0.03 ns, so buffers go every 450 um. At 150 um
# the H-tree branches carried three times as many in-line buffers. With the
# SRAM pins gone, the builder's macro tree holds only the seven clock gates,
# which then sit about 1.5 ns from the pad, early enough for their own trees.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 450 -apply_ndr none -repair_clock_nets

# SRAM pins onto register leaves
# Each pin goes to the nearest leaf of the ungated register tree that still
# has room under the fanout limit. Leaves behind a clock gate are never used.
set leaves {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match *clk_p2c_regs $name] || [string match *rx_clk* $name] || [string match *sclk* $name]} {
        continue
    }
    set driver ""
    set loads 0
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr loads
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
            set feeds_buffer 1
        }
    }
    if {$driver eq "" || $feeds_buffer} {
        continue
    }
    set leaf_loads([$net getName]) $loads
    lappend leaves [list $net {*}[$driver getLocation]]
}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        if {$leaf_loads([$net getName]) >= 8} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    $iterm connect $nearest
    incr leaf_loads([$nearest getName])
    puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}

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
