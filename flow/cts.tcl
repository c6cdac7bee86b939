source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(CTS_INPUT)
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM clock pins
# The builder puts macro clock pins on a macro tree of its own, which clocked
# the SRAMs about 2 ns ahead of the flops, and it skips A_BIST_CLK and
# B_BIST_CLK (no check in the Liberty). We take every macro clock pin off its
# clock net here and give each macro a leaf of its own after the build.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]]} {
            lappend sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# Distribution point
# The centre of the core clock's sinks, moved out of any macro into the
# channel beside it, so that the trunk ends where the tree below it is
# shortest.
set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sink_count
    }
}
set centre_x [expr {round($sum_x / $sink_count)}]
set centre_y [expr {round($sum_y / $sink_count)}]

proc clear_of_macros {block x y margin} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin \
                && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            set below [expr {[$box yMin] - $margin}]
            set above [expr {[$box yMax] + $margin}]
            set y [expr {$y - $below < $above - $y ? $below : $above}]
        }
    }
    return [list $x $y]
}

# Clock gate clones beside their registers
# A clone that stands far from the registers that it clocks drives their wire
# itself. One slgcp_1 clone drove 0.41 pF to its one register with 2.5 ns of
# slew on the global routes, which made that register the latest core clock
# sink by 0.86 ns, and balancing every branch to it took the insertion delay
# to 4.8 ns. Each clone whose gated clock spans more than 60 um (half
# perimeter of its pins) moves to the centre of its registers, clear of the
# macros, and is legalized there with every other cell held.
set clone_moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span <= 60} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    lassign [clear_of_macros $block [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] [expr {8 * $micron}]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    lappend clone_moves $inst
    puts [format "clock gate %s: gated clock over %.0f um, moved to its %d registers" [$inst getName] $span $loads]
}
if {[llength $clone_moves] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clone_moves} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
puts "clock gates moved beside their registers: [llength $clone_moves]"

set margin [expr {25 * $micron}]
lassign [clear_of_macros $block $centre_x $centre_y $margin] centre_x centre_y
puts [format "clock distribution point (%.1f, %.1f) um, %d sinks" \
    [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}] $sink_count]

# Trunk
# From the clk pad the trunk climbs the west logic column to the height of the
# distribution point and then runs east along that channel. A buf_16 drives
# 450 um of double-width clock wire and the next buf_16 in about 0.13 ns at
# the slow corner with a slew near 100 ps, so the repeaters stand 450 um apart.
lassign [[[$block findInst u_pad_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set column_x [expr {[[$block getCoreArea] xMin] + 40 * $micron}]
set spacing [expr {450 * $micron}]
set points {}
set start_y [expr {[[$block getCoreArea] yMin] + 10 * $micron}]
for {set y $start_y} {$y < $centre_y} {incr y $spacing} {
    lappend points [clear_of_macros $block $column_x $y $margin]
}
for {set x $column_x} {$x < $centre_x - $spacing / 2} {incr x $spacing} {
    lappend points [list $x $centre_y]
}
lappend points [list $centre_x $centre_y]

estimate_parasitics -placement
# Each buffer goes in between the driver and the loads, which stay on the
# pad's net, so that net ends at the distribution point.
set trunk_nets {}
set stage 0
foreach point $points {
    lassign $point x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$clock_net getName]] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clk_trunk_$stage -net_name clk_trunk_net_$stage]
    lappend trunk_nets [[[[$block findInst [get_full_name $buffer]] findITerm A] getNet] getName]
    incr stage
}
set distribution_net [$clock_net getName]
puts "clock trunk: $stage repeaters, distribution net $distribution_net"

# Tree below the distribution point
# Leaves take at most 8 sinks because the IHP Liberty limits every pin, clocks
# included, to a fanout of 8. The clock gate clones are sinks like the
# registers, so gated and free registers sit at the same depth. The three
# slower clocks get trees of their own from their pads.
set tree_nets [list $clock_net]
foreach pad {u_pad_rx_clk u_pad_spi_sclk u_pad_tck} {
    lappend tree_nets [[[$block findInst $pad] findITerm p2c] getNet]
}
set tree_net_names {}
foreach net $tree_nets {
    lappend tree_net_names [$net getName]
}
# The builder skips a net that a buffer of its own lists already drives
# (CTS-0105), so its lists leave out the trunk's buf_16.
clock_tree_synthesis -clk_nets $tree_net_names -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 450 -apply_ndr none -repair_clock_nets

# Clock tree walk
# Returns every net below a root, through the buffers that the trunk and the
# builder put in.
proc tree_nets_below {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            # The builder's dummy loads are buffers with nothing on their output
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Fanout limit on every tree net
# The builder gave the roots of the small trees (rx_clk, tck) 16 loads. Such a
# net is split into groups of 8 by position, each behind a buffer of the
# driver's kind.
source $::env(FLOW_DIR)/clock_procs.tcl
set split_count 0
foreach root $tree_nets {
    foreach net [tree_nets_below [$block findNet [$root getName]]] {
        if {[net_loads $net] <= 8} {
            continue
        }
        set driver_master sg13g2_buf_8
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set driver_master [[[$iterm getInst] getMaster] getName]
            }
        }
        set index 0
        foreach group [split_sinks $sinks 8] {
            set pins {}
            foreach sink $group {
                set iterm [lindex $sink 0]
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            insert_buffer -buffer_cell $driver_master -load_pins $pins \
                -buffer_name [$net getName]_split_$index -net_name [$net getName]_split_net_$index
            incr index
            incr split_count
        }
        puts "[$net getName]: [llength $sinks] loads split over $index buffers"
    }
}
puts "fanout splits: $split_count buffers"

# Registers on branch nets
# The builder's clustering leaves some registers over, and it hangs them on
# the branch nets of its H-tree beside the leaf buffers. A lane register
# (coef_acc_rdata[9]) sat so on a level-6 net with 1.5 mm of wire and saw 247 ps
# of clock slew at typical. Each such register, or clock gate, moves to the
# leaf net nearest to it that has room, and so gets the depth and the short
# wire of the registers around it.
set branch_moves 0
set branch_left 0
foreach root $tree_nets {
    set leaves {}
    set branch_sinks {}
    foreach net [tree_nets_below [$block findNet [$root getName]]] {
        set buffers 0
        set sinks {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} {
                continue
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                incr buffers
                continue
            }
            lappend sinks $iterm
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {[llength $sinks] == 0} {
            continue
        }
        if {$buffers == 0} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                lappend leaves [list $net [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
            }
        } else {
            lappend branch_sinks {*}$sinks
        }
    }
    foreach iterm $branch_sinks {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance [expr {100 * $micron}]
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance < $best_distance && [net_loads $net] < 8} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            incr branch_left
            puts "left on its branch net: [[$iterm getInst] getName] on [[$iterm getNet] getName]"
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr branch_moves
    }
}
puts "registers moved from branch nets to leaves: $branch_moves, left: $branch_left"

# Buffer placement
# The builder puts each of its buffers at its H-tree point, and where that
# point falls on a macro it moves the buffer out, often to the central channel.
# That left last-level buffers 800 um and leaf buffers up to
# 350 um from what they drive, behind up to 489 ps of clock slew at typical.
# Each of the builder's buffers that stands more than 40 um from the centre of
# its loads (dummy loads left out) moves to that centre, clear of the macros,
# and the legalizer below finds it a site there. Three passes let the upper
# levels follow the leaves.
#
# The builder's long-wire repair (wire*) buffers stay where the repair put
# them, beside the driver of a long branch, and move here like the builder's
# own. Left at their drivers, two of them fed leaves up to 900 um away over
# star nets, and the balancing, read on the global routes of such nets, came
# apart on the final routes: lane 3's coef_word was clocked 0.88 ns after
# access_half and missed hold by 0.21 ns at the slow corner.
set tree_net_names_below [dict create]
foreach root $tree_nets {
    foreach net [tree_nets_below [$block findNet [$root getName]]] {
        dict set tree_net_names_below [$net getName] 1
    }
}
set tree_moves 0
foreach pass {1 2 3} {
    foreach driver [$block getInsts] {
        set name [$driver getName]
        if {[$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        if {![string match clkbuf_* $name] && !([string match wire* $name]
                && [$driver findITerm X] ne "NULL" && [[$driver findITerm X] getNet] ne "NULL"
                && [dict exists $tree_net_names_below [[[$driver findITerm X] getNet] getName]])} {
            continue
        }
        set net [[$driver findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        if {$loads == 0} {
            continue
        }
        set centre_x [expr {$sum_x / $loads}]
        set centre_y [expr {$sum_y / $loads}]
        lassign [$driver getLocation] x y
        if {hypot($x - $centre_x, $y - $centre_y) <= 40 * $micron} {
            continue
        }
        lassign [clear_of_macros $block $centre_x $centre_y [expr {8 * $micron}]] x y
        $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
        $driver setPlacementStatus PLACED
        incr tree_moves
    }
}
puts "tree buffer moves towards their loads: $tree_moves"

# Dummy loads follow their drivers
# The builder's dummy loads (clkload*) even out a net's load beside its driver.
# The moves above leave them at the driver's old H-tree point, where one stood
# 800 um from its driver, whose net then carried 781 fF and clocked the
# coef_bank_2 SRAM 1 ns late. Each one now
# goes back beside its driver.
set load_moves 0
foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "dummy load [$inst getName] on [$net getName], which has no driver"
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        lassign [[$driver getInst] getLocation] x y
    }
    lassign [clear_of_macros $block $x $y [expr {8 * $micron}]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr load_moves
}
puts "dummy loads moved beside their drivers: $load_moves"

# SRAM leaves
# Each macro's clock pins on one clock get a buffer of their own, a sibling of
# the register leaf nearest to them: same parent net, same buffer kind, placed
# at the macro edge. The macro then sees the same depth and nearly the same
# wire as the flops of that leaf, and the balancing below adds no stages ahead
# of it, so the macro is clocked early by what that leaf is given.
set pins_by_macro [dict create]
foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    dict lappend pins_by_macro [list [[$iterm getInst] getName] $net_name] $iterm
}
set root_of [dict create]
foreach root $tree_nets {
    dict set root_of [$root getName] $root
}
set leaf_index 0
dict for {key iterms} $pins_by_macro {
    lassign $key macro_name net_name
    if {![dict exists $root_of $net_name]} {
        error "$macro_name: clock pins on $net_name, which is no clock tree root"
    }
    set root [$block findNet [[dict get $root_of $net_name] getName]]
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr pin_x $x
        incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $iterms]}]
    set pin_y [expr {$pin_y / [llength $iterms]}]

    # Leaf nets of the tree, each with its driver and its parent's load
    set best ""
    set best_distance 1e15
    set nearest_leaf ""
    set nearest_leaf_distance 1e15
    foreach net [tree_nets_below $root] {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || $registers == 0 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [[$driver findITerm X] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {[net_loads $net] + [llength $iterms] <= 8 && $distance < $nearest_leaf_distance} {
            set nearest_leaf $net
            set nearest_leaf_distance $distance
        }
        if {[net_loads [[$driver findITerm A] getNet]] < 8 && $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    # A small tree whose parents are full takes the pins on a leaf instead
    if {$best eq ""} {
        if {$nearest_leaf eq ""} {
            error "$macro_name: no leaf of the $net_name tree can take its clock pins"
        }
        foreach iterm $iterms {
            $iterm connect $nearest_leaf
        }
        puts [format "%s on %s: on leaf %s, %.0f um away" $macro_name $net_name [$nearest_leaf getName] \
            [expr {$nearest_leaf_distance / double($micron)}]]
        continue
    }

    set master [$best getMaster]
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master sram_clock_leaf_$leaf_index]
    set net [odb::dbNet_create $block sram_clock_leaf_net_$leaf_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lassign [clear_of_macros $block $pin_x $pin_y [expr {8 * $micron}]] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s on %s: sibling of %s, %.0f um away" $macro_name $net_name [$best getName] \
        [expr {$best_distance / double($micron)}]]
    incr leaf_index
}

# Tree buffer sizes
# The builder drives every level with a buf_8, and its upper levels span up to
# 1.6 mm. A level-4 buffer drove 604 fF with a slew of 0.44 ns at the slow
# corner, the buffer below it then took 0.70 ns, and the
# worst path's clock reached its register at 3.70 ns. Every tree buffer whose
# net spans more than 300 um (half perimeter of its pins) becomes a buf_16.
set upsized 0
foreach root $tree_nets {
    foreach net [tree_nets_below [$block findNet [$root getName]]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
        if {$span > 300} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
            incr upsized
        }
    }
}
puts "tree buffers sized up to buf_16: $upsized"

# Trunk rule
# The trunk and the first levels below the distribution point carry the whole
# core clock over millimetres, so they route at double width and spacing to
# cut their delay and coupling.
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk $trunk_nets
foreach net [$block getNets] {
    if {[regexp "^clknet_\[0-2\](_\[0-9\]+)*_${distribution_net}(_regs)?$" [$net getName]]} {
        lappend trunk [$net getName]
    }
}
foreach name [lsort -unique $trunk] {
    assign_ndr -ndr clock_trunk -net $name
}
puts "nets with the trunk rule: [join [lsort -unique $trunk]]"

# Timing after the tree
# Port budgets and the generated clock follow the tree, so the SDC is read
# again with propagated clocks before any repair.
detailed_placement
optimize_mirroring
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Skew balancing
# The builder's branches reach their registers up to 1.2 ns apart. We delay
# every early branch towards the latest arrival at the core clock's registers,
# from the top of the tree down: a node whose latest sink is early by more
# than a stage gets that many buf_2 stages ahead of its input, and the nodes
# below it only what is left. A stage is taken at 0.15 ns, the upper end of
# what a buf_2 adds here, so the first pass never overshoots and the second
# fills in.
#
# Every branch is brought up to one stage short of the latest register, so
# that no stage carries a branch past it and the insertion delay stays that of
# the latest branch. Balanced to the 95th percentile, the last 5% of the
# sinks stayed where the builder put them, and that tail alone took half of
# the 0.6 ns skew limit. Balanced to the latest register itself, the
# estimate of the insertion delay grew by 0.13 ns.
#
# The arrivals come from a global routing of the whole placed design, not from
# the placement estimate. The placement estimate put the tree's level-6
# outputs at 2.69 to 2.79 ns and global routing at 2.92 to 3.34 ns, by how
# far and around which macros each branch runs, so a tree
# balanced on the estimate came apart on the routes: coef_bank_2 was clocked at
# 3.49 ns and the lane 0 registers that take its read data at 2.75 ns. Each
# pass routes what it changed again.
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/placement_procs.tcl
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set arrivals [clock_sink_arrivals [$block findNet $distribution_net]]
set target [expr {[lindex [clock_sink_arrivals [$block findNet $distribution_net] 1] end] - 0.15}]
puts [format "core clock sinks, routed estimate: %d from %.3f to %.3f ns" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
foreach pass {1 2} {
    global_route -start_incremental -allow_congestion
    set before [placed_masters]
    balance_clock_tree $block [$block findNet $distribution_net] $target sg13g2_buf_2 0.15
    legalize_changed $before
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set arrivals [clock_sink_arrivals [$block findNet $distribution_net]]
    puts [format "core clock sinks, routed estimate: %d from %.3f to %.3f ns" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
report_clock_skew

# SRAM leaves by arrival
# A leaf hung beside the nearest register leaf clocked coef_bank_2 at 3.49 ns at
# global routing, 0.73 ns after the lane registers that take its read data, and
# the read data leaves the macro 6.8 ns after its clock at the slow corner. The
# macros' input paths have nanoseconds in hand. So each SRAM leaf of the core
# clock now hangs on the tree net, within reach of its macro and with room under
# the fanout limit of 8, whose arrival brings the macro's clock pins nearest a
# target of its own: 0.10 ns ahead of the earliest register that takes the
# macro's read data, and never later than 0.30 ns ahead of the latest register
# nor earlier than 0.42 ns ahead of it. With one target for all macros,
# coef_bank_3 was clocked 0.16 ns after the earliest lane register that it
# feeds. The leaves land up to 0.2 ns either side of the global-route estimate
# on the extraction, and the registers alone spread over 0.56 ns there, so the
# macros are kept inside the registers' spread rather than ahead of it, for the
# skew limit of 0.6 ns. The added wire is taken at 0.3 ns a millimetre. The
# other SRAM leaves are no candidates, nor a parent that the new branch would
# load past 20 fF for each unit of its drive. A second pass moves the leaves
# that the first left more than 0.05 ns off their targets.
#
# A move is taken back when it leaves the macro further from its target than
# before. Taking back every move that made a macro later kept the creep
# memory 0.6 ns ahead of the registers.
proc pin_late {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc leaf_pins_late {net} {
    set late -1e30
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set late [expr {max($late, [pin_late $iterm])}]
        }
    }
    return $late
}
set latest [lindex [clock_sink_arrivals [$block findNet $distribution_net] 1] end]
set sram_ceiling [expr {$latest - 0.30}]
set sram_floor [expr {$latest - 0.42}]

# Target of each leaf, from the core clock registers that its macro's read
# data reaches. The path ends are read before any arrival, which would
# invalidate them.
set sram_targets [dict create]
foreach leaf [$block getInsts] {
    if {![string match sram_clock_leaf_* [$leaf getName]]} {
        continue
    }
    set outputs {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend outputs {*}[get_pins -quiet [[$iterm getInst] getName]/*_DOUT*]
        }
    }
    set capture_pins {}
    if {[llength $outputs] > 0} {
        foreach path [find_timing_paths -from $outputs -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {[get_name [get_property $path endpoint_clock]] eq "clk_core"} {
                lappend capture_pins [get_full_name [get_property $path endpoint_clock_pin]]
            }
        }
    }
    set earliest 1e30
    foreach pin [lsort -unique $capture_pins] {
        set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    set target [expr {max($sram_floor, min($sram_ceiling, $earliest - 0.10))}]
    dict set sram_targets [$leaf getName] $target
    puts [format "%s: %d registers take the read data, earliest %.3f ns, target %.3f ns" [$leaf getName] \
        [llength [lsort -unique $capture_pins]] [expr {$earliest < 1e29 ? $earliest : 0}] $target]
}
set wire_ns_per_dbu [expr {0.0003 / $micron}]
set reach [expr {700 * $micron}]
set core_nets [tree_nets_below [$block findNet $distribution_net]]
puts [format "SRAM leaves: targets from %.3f to %.3f ns" $sram_floor $sram_ceiling]
foreach pass {1 2} {
    set moved {}
    global_route -start_incremental -allow_congestion
    foreach leaf [$block getInsts] {
        if {![string match sram_clock_leaf_* [$leaf getName]]} {
            continue
        }
        set input [$leaf findITerm A]
        set parent [$input getNet]
        if {[lsearch -exact $core_nets $parent] < 0} {
            puts "[$leaf getName]: not on the core clock, left as it is"
            continue
        }
        lassign [$input getAvgXY] found leaf_x leaf_y
        set old_late [leaf_pins_late [[$leaf findITerm X] getNet]]
        set sram_target [dict get $sram_targets [$leaf getName]]
        if {$pass > 1 && abs($old_late - $sram_target) <= 0.05} {
            continue
        }
        set old_driver [$parent getFirstOutput]
        lassign [$old_driver getAvgXY] found x y
        set offset [expr {$old_late - [pin_late $old_driver] - $wire_ns_per_dbu * (abs($x - $leaf_x) + abs($y - $leaf_y))}]
        set best ""
        set best_estimate $old_late
        set best_error [expr {abs($old_late - $sram_target)}]
        foreach net $core_nets {
            if {$net eq $parent || [net_loads $net] >= 8} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
                continue
            }
            # Another SRAM leaf is no parent, since the search for it may move
            # it later
            if {[string match sram_clock_leaf_* [[$driver getInst] getName]]} {
                continue
            }
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance > $reach} {
                continue
            }
            # The parent's load with the new branch stays within 20 fF for each
            # unit of drive (160 fF on a buf_8): a branch of 700 um adds about
            # 130 fF, and a buf_8 into 317 fF on a net that clocks registers
            # gave 221 ps of clock slew at the typical corner
            regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive
            set load [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] \
                + $distance / double($micron) * 0.19e-15 + 10e-15}]
            if {$load > $drive * 20e-15} {
                continue
            }
            set estimate [expr {[pin_late $driver] + $offset + $wire_ns_per_dbu * $distance}]
            if {$estimate < $sram_floor} {
                continue
            }
            if {abs($estimate - $sram_target) < $best_error} {
                set best $net
                set best_estimate $estimate
                set best_error [expr {abs($estimate - $sram_target)}]
            }
        }
        if {$best eq ""} {
            puts [format "%s: %.3f ns, no nearer tree net" [$leaf getName] $old_late]
            continue
        }
        $input disconnect
        $input connect $best
        lappend moved [list $leaf $parent $old_late $best_estimate]
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion
    foreach entry $moved {
        lassign $entry leaf parent old_late estimate
        set input [$leaf findITerm A]
        set new_parent [$input getNet]
        set new_late [leaf_pins_late [[$leaf findITerm X] getNet]]
        set sram_target [dict get $sram_targets [$leaf getName]]
        set kept "moved"
        if {abs($new_late - $sram_target) > abs($old_late - $sram_target)} {
            $input disconnect
            $input connect $parent
            set kept "taken back"
        }
        puts [format "pass %d, %s: %.3f ns on %s, estimate %.3f, %.3f ns on %s, %s" $pass [$leaf getName] $old_late \
            [$parent getName] $estimate $new_late [$new_parent getName] $kept]
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
report_clock_skew
# The repairs below work on the placement estimate, as before
estimate_parasitics -placement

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
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/7_cts.odb
