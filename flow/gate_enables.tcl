# Clock gate enable trees
# Each unit's clock gate is split into clones at the register clusters
# (clock_gates.tcl), and every clone's GATE pin hangs on the unit's one enable
# net, with 247 pins for the hysteresis inverter, 109 for the creep
# compensator and 275 for the four lanes, which share one enable. The fanout
# repair builds such a net as a chain of small buffers, six deep on the
# hysteresis net into up to 340 fF, which took 3.4 ns from the enable logic to
# the GATE pins (worst setup path at -0.67 ns). The clones' clock also comes
# 0.9 ns ahead of the registers' clock, so the enable has less than a cycle.
# Each such net gets a planned tree instead. The fanout buffers come out, the
# GATE pins and other loads are split by location into groups of at most eight
# (the Liberty fanout limit), each group gets a buffer at its centre sized for
# its load, the buffers are grouped the same way level by level, and a root
# buffer at the centre of the top level takes them, with a buffer beside a far
# driver and repeaters on the way. The tree is not dont_touch: the electrical
# repair that follows cannot buffer in front of a dont_touch pin (RSZ-3006)
# and stops, and so it may still add repeaters on the longest branches, where
# its wire length limit asks for them.
set enable_fanout 8
set enable_wire_cap_per_um 0.19e-15
set enable_pin_cap 5e-15
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# In the slow Liberty a sg13g2_buf_N reaches 0.3 ns of output transition at
# about N x 45 fF
proc enable_buffer_for {load} {
    foreach size {2 4 8 16} {
        if {$load <= $size * 45e-15} {
            return sg13g2_buf_$size
        }
    }
    return sg13g2_buf_16
}

proc enable_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc enable_is_repair_buffer {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

# Loads below a net through the repair buffers, and those buffers
proc enable_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[enable_is_repair_buffer $inst]} {
            lappend buffers [$inst getName]
            lappend loads {*}[enable_loads [[$inst getFirstOutput] getNet] buffers]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Sum of wire from a point to its children and their pins
proc enable_load {x y children} {
    global enable_wire_cap_per_um enable_pin_cap micron
    set load 0.0
    foreach child $children {
        set length [expr {(abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)) / double($micron)}]
        set load [expr {$load + $length * $enable_wire_cap_per_um + $enable_pin_cap}]
    }
    return $load
}

proc enable_centre {group} {
    set xs {}
    set ys {}
    foreach sink $group {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

# One buffer over a group of sinks; gives the sink of its input
proc enable_insert {group x y name} {
    global micron
    set cell [enable_buffer_for [enable_load $x $y $group]]
    set pins [lmap sink $group {enable_pin [lindex $sink 0]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] -buffer_name $name]
    set inst [sta::sta_to_db_inst $buffer]
    return [list [$inst findITerm A] $x $y]
}

set enable_trees 0
set enable_roots [dict create]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match *_clone_* [$gate getName]]} {
        continue
    }
    # Up from the GATE pin through the repair buffers to the enable's driver
    set net [[$gate findITerm GATE] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![enable_is_repair_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
        error "clock gate [$gate getName]: its enable has no driver"
    }
    # Gates that share one enable (the four lanes) share one tree
    if {[dict exists $enable_roots [$net getName]]} {
        continue
    }
    dict set enable_roots [$net getName] 1
    set buffers {}
    set loads [enable_loads $net buffers]
    if {[llength $loads] <= $enable_fanout} {
        continue
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }
    regsub {^u_core\.(.*)\.u_clock_gate\.u_cell$} [$gate getName] {\1} unit
    regsub -all {[^A-Za-z0-9_]+} $unit _ unit
    set sinks {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
    }
    set level 0
    set added 0
    while {[llength $sinks] > $enable_fanout} {
        set next {}
        set index 0
        foreach group [split_sinks $sinks $enable_fanout] {
            lassign [enable_centre $group] x y
            lappend next [enable_insert $group $x $y gate_enable_${unit}_${level}_$index]
            incr index
            incr added
        }
        set sinks $next
        incr level
    }
    # The root stands at the centre of the top level. A driver farther than
    # 100 um gets a buf_8 beside it (a nand4_1 drove 1.7 ns of slew into the
    # wire to the hysteresis root), and buf_8 repeaters 600 um apart on the
    # way.
    lassign [enable_centre $sinks] x y
    set root [enable_insert $sinks $x $y gate_enable_${unit}_root]
    incr added
    lassign [$driver getAvgXY] found from_x from_y
    if {!$found} {
        lassign [[$driver getInst] getLocation] from_x from_y
    }
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set steps [expr {max(1, int(ceil($distance / (600.0 * $micron))))}]
    set last [expr {$distance > 100 * $micron ? 0 : 1}]
    for {set step [expr {$steps - 1}]} {$step >= $last} {incr step -1} {
        set fraction [expr {double($step) / $steps}]
        set repeat_x [expr {round($from_x + $fraction * ($x - $from_x))}]
        set repeat_y [expr {round($from_y + $fraction * ($y - $from_y))}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [enable_pin [lindex $root 0]] \
            -location [list [expr {$repeat_x / double($micron)}] [expr {$repeat_y / double($micron)}]] \
            -buffer_name gate_enable_${unit}_repeat_$step]
        set root [list [[sta::sta_to_db_inst $buffer] findITerm A] $repeat_x $repeat_y]
        incr added
    }
    incr enable_trees
    puts [format "enable tree of %s: %d loads, %d levels, %d buffers in, %d repair buffers out" \
        [$gate getName] [llength $loads] [expr {$level + 1}] $added [llength $buffers]]
}
puts "clock gate enable trees: $enable_trees"
