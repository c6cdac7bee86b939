# Delay stages ahead of early clock tree nodes
proc balance_clock_tree {block root target buffer_cell stage_delay} {
    # Nodes are buffers and clock gate clones; sinks are whatever else the
    # tree reaches. Arrivals are the rising edge's latest.
    set children [dict create]
    set sinks_of [dict create]
    set queue [list [list "" $root]]
    set order {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] parent net
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$inst getFirstOutput]
            if {([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1") \
                    && $output ne "NULL" && [$output getNet] ne "NULL"} {
                dict lappend children $parent $inst
                lappend order $inst
                lappend queue [list $inst [$output getNet]]
            } else {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} {
                    continue
                }
                set late [get_property $pin arrival_max_rise]
                if {[string is double -strict $late] && abs($late) < 1e6} {
                    lassign [$iterm getAvgXY] found x y
                    dict lappend sinks_of $parent [list $pin $late $x $y]
                }
            }
        }
    }

    # Latest sink below each node, from the leaves up
    set latest [dict create]
    foreach inst [lreverse $order] {
        set high -1e30
        if {[dict exists $sinks_of $inst]} {
            foreach sink [dict get $sinks_of $inst] {
                set high [expr {max($high, [lindex $sink 1])}]
            }
        }
        if {[dict exists $children $inst]} {
            foreach child [dict get $children $inst] {
                set high [expr {max($high, [dict get $latest $child])}]
            }
        }
        dict set latest $inst $high
    }

    # From the top down, each node takes what its latest sink allows. The
    # stages stand beside the node, so that its input wire keeps its driver.
    set micron [$block getDbUnitsPerMicron]
    set inserted 0
    set offset [dict create]
    foreach inst $order {
        set above [expr {[dict exists $offset $inst] ? [dict get $offset $inst] : 0.0}]
        set stages [expr {max(0, int(floor(($target - [dict get $latest $inst] - $above) / $stage_delay)))}]
        # SRAM leaves take no stages of their own: a macro's read data leaves
        # 6.8 ns after its clock at the slow corner, so the macro is clocked
        # early by the delay that its leaf would have been given. Done here,
        # the hold repair, the routing and the extraction all see it.
        if {[string match sram_clock_leaf_* [$inst getName]]} {
            set stages 0
        }
        set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        lassign [[$inst findITerm $input] getAvgXY] found x y
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/$input] \
                -location $location -buffer_name clock_balance -net_name clock_balance_net
            incr inserted
        }
        set below [expr {$above + $stages * $stage_delay}]
        if {[dict exists $children $inst]} {
            foreach child [dict get $children $inst] {
                dict set offset $child $below
            }
        }

        # Registers on a branching net get a leaf of their own when early
        if {![dict exists $children $inst] || ![dict exists $sinks_of $inst]} {
            continue
        }
        set pins {}
        set high -1e30
        set sum_x 0.0
        set sum_y 0.0
        foreach sink [dict get $sinks_of $inst] {
            lassign $sink pin late x y
            lappend pins $pin
            set high [expr {max($high, $late)}]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $pins]
        set location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
        # A leaf buffer of the builder's kind first, taken at twice a stage,
        # then plain stages ahead of it
        set room [expr {$target - $high - $below - 2 * $stage_delay}]
        if {$room < 0} {
            continue
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
            -location $location -buffer_name clock_balance -net_name clock_balance_net]
        set pins [get_pins [get_full_name $buffer]/A]
        incr inserted
        set stages [expr {int(floor($room / $stage_delay))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
                -location $location -buffer_name clock_balance -net_name clock_balance_net]
            set pins [get_pins [get_full_name $buffer]/A]
            incr inserted
        }
    }
    puts [format "clock balance: target %.3f ns, %d stages added" $target $inserted]
}

# Rising arrivals of the sinks below a root, sorted; macro pins are left out
# when registers_only is set
proc clock_sink_arrivals {root {registers_only 0}} {
    set arrivals {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$inst getFirstOutput]
            if {([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1") \
                    && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            } elseif {!$registers_only || ![[$inst getMaster] isBlock]} {
                set late [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {[string is double -strict $late] && abs($late) < 1e6} {
                    lappend arrivals $late
                }
            }
        }
    }
    return [lsort -real $arrivals]
}
