# SRAM pin buffering, for the macro pins' own slew and load limits

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Targets
# The macros allow 0.595 ns of input slew and 64 fF on each data output at
# every corner. Routing and extraction raised both by up to a third over the
# placement estimate, so we aim for three quarters of the slew limit and
# 40 fF of load.
set slew_target 0.45
set load_target 40e-15

# Tree sizes
# A tree segment is at most 600 um long (about 100 fF of wire). Loads closer
# than 100 um to the controller's register stay on its own net.
set reach 600000
set home_radius 100000
set wire_cap_per_um 0.173e-15
set pin_cap 5e-15

# SRAM macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_core.*.u_macro [$inst getName]]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Buffer size
# In the slow Liberty a sg13g2_buf_N reaches 0.3 ns of output transition at
# about N x 45 fF, whatever its input slew, so we take the smallest N that
# carries the load within that.
proc buffer_for {load} {
    foreach size {2 4 8 16} {
        if {$load <= $size * 45e-15} {
            return sg13g2_buf_$size
        }
    }
    return sg13g2_buf_16
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# Instance name from a macro pin; insert_buffer adds a number to make it unique
proc pin_buffer_name {prefix iterm} {
    regsub {^u_core\.(.*)\.u_macro$} [[$iterm getInst] getName] {\1} collar
    return ${prefix}_${collar}_[regsub -all {[^A-Za-z0-9_]+} [[$iterm getMTerm] getName] _]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The load nearest to the centroid, so that a new buffer starts on a row
proc load_point {loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centroid [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set best ""
    foreach iterm $loads {
        if {$best eq "" || [distance [location $iterm] $centroid] < [distance $best $centroid]} {
            set best [location $iterm]
        }
    }
    return $best
}

# Loads below a net, through its buffers
proc tree_loads {net buffers_name} {
    upvar $buffers_name buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            lappend loads {*}[tree_loads [[$inst getFirstOutput] getNet] buffers]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# One tree buffer, with repeaters from its driver when the segment is long
proc insert_with_repeaters {name cell loads point from} {
    global reach
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {pin_of $iterm}] \
        -location [lmap value $point {expr {$value / 1000.0}}] -buffer_name $name]
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set steps [expr {int(ceil([distance $from $point] / double($reach)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set x [expr {([lindex $from 0] + $fraction * ([lindex $point 0] - [lindex $from 0])) / 1000.0}]
        set y [expr {([lindex $from 1] + $fraction * ([lindex $point 1] - [lindex $from 1])) / 1000.0}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $input -location [list $x $y] \
            -buffer_name ${name}_repeat_$step
        incr ::added_buffers
    }
    incr ::added_buffers
}

proc segment_load {point children} {
    global reach wire_cap_per_um pin_cap
    set load 0.0
    foreach child $children {
        set length [expr {min([distance $point $child], $reach) / 1000.0}]
        set load [expr {$load + $length * $wire_cap_per_um + $pin_cap}]
    }
    return $load
}

proc nearest_macro {point} {
    global macros
    set best ""
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [expr {max([$box xMin] - [lindex $point 0], 0, [lindex $point 0] - [$box xMax])}]
        set dy [expr {max([$box yMin] - [lindex $point 1], 0, [lindex $point 1] - [$box yMax])}]
        if {$best eq "" || $dx + $dy < $best_distance} {
            set best $macro
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

set added_buffers 0
set tree_exists 0
foreach inst [$block getInsts] {
    if {[string match bist_tree_* [$inst getName]]} {
        set tree_exists 1
        break
    }
}

# BIST op bus
# The op registers of the controller broadcast to all 14 collars, across the
# die. We find them from the macros' BIST pins: the collar registers that drive
# those pins, then the controller registers in front of their D inputs. Each
# such net loses the resizer's buffers and gets a planned tree instead: a root
# buffer at the register, one buffer per macro group (core quadrant) fed
# straight from the root, and one buffer per macro in the group, with buf_8
# repeaters every 600 um. A chain from group to group, tried first, put the far
# collars eight stages deep and cost 3 ns of the BIST op slack. This runs once,
# before routing.
if {!$tree_exists} {
    set bist_pins [get_pins -of_objects [get_cells u_core.*.u_macro] \
        -filter "direction == input && name =~ *_BIST_* && name !~ *_BIST_CLK"]
    set collar_registers [get_fanin -to $bist_pins -startpoints_only -only_cells -flat]
    set collar_inputs [get_pins -of_objects $collar_registers -filter "name == D"]
    set op_registers {}
    foreach cell [get_fanin -to $collar_inputs -startpoints_only -only_cells -flat] {
        if {[string match u_core.u_mbist_controller.* [get_full_name $cell]]} {
            lappend op_registers [sta::sta_to_db_inst $cell]
        }
    }

    set index 0
    foreach register $op_registers {
        set name [$register getName]
        set driver [$register getFirstOutput]
        set buffers {}
        set loads [tree_loads [$driver getNet] buffers]
        if {[llength $buffers] > 0} {
            remove_buffers {*}$buffers
        }
        set start [location $driver]

        # Loads by quadrant and macro
        set tree {}
        set groups [dict create]
        set clusters [dict create]
        foreach iterm $loads {
            if {[distance [location $iterm] $start] < $home_radius} {
                continue
            }
            lappend tree $iterm
            set macro [nearest_macro [location $iterm]]
            set box [$macro getBBox]
            set quadrant [expr {[$box xMin] + [$box xMax] < 2 * $core_x ? "w" : "e"}]
            set quadrant [expr {[$box yMin] + [$box yMax] < 2 * $core_y ? "s" : "n"}]$quadrant
            dict lappend groups $quadrant $iterm
            dict lappend clusters $quadrant,[$macro getName] $iterm
        }
        if {[llength $tree] == 0} {
            continue
        }

        # Root buffer
        set prefix bist_tree_$index
        set points [dict create]
        dict for {quadrant members} $groups {
            dict set points $quadrant [load_point $members]
        }
        insert_with_repeaters ${prefix}_root [buffer_for [segment_load $start [dict values $points]]] \
            $tree $start $start

        # Group buffers
        dict for {quadrant members} $groups {
            set point [dict get $points $quadrant]
            set macro_clusters [dict filter $clusters key $quadrant,*]
            if {[dict size $macro_clusters] > 1} {
                set children [lmap macro_loads [dict values $macro_clusters] {load_point $macro_loads}]
            } else {
                set children [lmap iterm $members {location $iterm}]
            }
            insert_with_repeaters ${prefix}_$quadrant [buffer_for [segment_load $point $children]] \
                $members $point $start

            # Macro buffers
            if {[dict size $macro_clusters] > 1} {
                dict for {key macro_loads} $macro_clusters {
                    set macro_point [load_point $macro_loads]
                    set children [lmap iterm $macro_loads {location $iterm}]
                    regsub {^.*,u_core\.(.*)\.u_macro$} $key {\1} collar
                    insert_with_repeaters ${prefix}_${quadrant}_$collar \
                        [buffer_for [segment_load $macro_point $children]] $macro_loads $macro_point $point
                }
            }
        }
        puts "BIST tree $prefix from $name: [llength $tree] loads in [dict size $groups] groups, [llength $buffers] buffers removed"
        incr index
    }
    estimate_parasitics -placement
}

# Macro data outputs
# Each output whose load passes the target, or whose farthest load lies more
# than `output_reach` beyond the nearest open point to the pin, drives one
# buffer there, which takes over the whole load. Without the second rule the
# read data pins of the output buffer, which face the hysteresis states
# across the two halos, drove the electrical repair's buffers 300 um away by
# the loads, and carried up to 109 fF against 64 fF once routed. The buffers
# are dont_touch so that the later setup repair does not take them out again
# for the sake of delay.
set output_reach 100000
set output_buffers {}
set outputs_kept 0
set outputs_moved 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set pin_point [location $iterm]
        set open [open_point {*}$pin_point]
        set open_distance [distance $pin_point $open]
        set load [[get_nets -of_objects [pin_of $iterm]] capacitance $scene max]
        set farthest 0
        set buffer NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] || [[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set farthest [expr {max($farthest, [distance $pin_point [location $other]])}]
            if {[[$other getInst] isDoNotTouch] && [string match sram_out_* [[$other getInst] getName]]} {
                set buffer [$other getInst]
            }
        }
        if {$load <= $load_target && $farthest <= $open_distance + $output_reach} {
            continue
        }
        # An output that drives one of these buffers already keeps it if it
        # stands near the pin, since a buffer cannot go in front of a
        # dont_touch pin (RSZ-3017). One that stands far is taken out, and
        # the pin is buffered again.
        if {$buffer ne "NULL"} {
            if {[distance $pin_point [location [$buffer findITerm A]]] <= $open_distance + 30000} {
                incr outputs_kept
                continue
            }
            remove_new_cell $buffer
            incr outputs_moved
            set load [[get_nets -of_objects [pin_of $iterm]] capacitance $scene max]
        }
        set loads {}
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                lappend loads [pin_of $other]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [get_ports [$bterm getName]]
        }
        set name [pin_buffer_name sram_out $iterm]
        lappend output_buffers [insert_buffer -buffer_cell [buffer_for $load] -load_pins $loads \
            -location [lmap value $open {expr {$value / 1000.0}}] -buffer_name $name]
    }
}
if {[llength $output_buffers] > 0} {
    set_dont_touch $output_buffers
}

# Macro inputs
# Input pins still past the slew target get a buffer of their own in front of
# them, at most eight pins to a buffer. The wide BIST data inputs share one
# collar register for the whole word, so they are the usual case.
set input_buffers {}
set late {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[get_property [pin_of $iterm] slew_max] > $slew_target} {
            dict lappend late [$net getName] $iterm
        }
    }
}
dict for {net pins} $late {
    set pins [lsort -command {apply {{a b} {
        lassign [location $a] ax ay
        lassign [location $b] bx by
        expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : $ay > $by)}
    }}} $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set chunk [lrange $pins $first [expr {$first + 7}]]
        set point [load_point $chunk]
        set load [segment_load $point [lmap iterm $chunk {location $iterm}]]
        set name [pin_buffer_name sram_in [lindex $chunk 0]]
        lappend input_buffers [insert_buffer -buffer_cell [buffer_for $load] \
            -load_pins [lmap iterm $chunk {pin_of $iterm}] \
            -location [lmap value $point {expr {$value / 1000.0}}] -buffer_name $name]
    }
}
if {[llength $input_buffers] > 0} {
    set_dont_touch $input_buffers
}

# Summary
set area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(bist_tree_|sram_out_|sram_in_)} [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts [format "sram pins: %d BIST tree buffers, %d output buffers, %d input buffers; %.0f um^2 of SRAM pin buffers in the design" \
    $added_buffers [llength $output_buffers] [llength $input_buffers] $area]
puts "sram outputs over the target that already drive a pin buffer near the pin, left as they are: $outputs_kept"
puts "sram output buffers far from their pin, taken out and placed again: $outputs_moved"
