# Masters of the placed cells, by instance name
proc placed_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# Legalization of new and resized cells only
# Every cell that kept its master since `before` is locked around the
# legalizer. The legalizer puts each cell that it may move back in its row's
# orientation, which undoes the mirroring of the placement stages (the scan
# chain links grew by a quarter when the tree stage let every flop move), and
# on a routed database it would move pins under their wires.
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set code [catch {detailed_placement -report_file_name $::env(BUILD_DIR)/reports/legalize_failures.json} result options]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$code == 0} {
        puts "legalized with [llength $locked] cells locked"
    }
    return -options $options $result
}

# Cells that the legalizer's last report names as unplaced
proc legalize_failures {} {
    set names {}
    set channel [open $::env(BUILD_DIR)/reports/legalize_failures.json]
    foreach {match name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]+)"} [read $channel]] {
        lappend names $name
    }
    close $channel
    return [lsort -unique $names]
}

# Legalization of a repair's cells, with room made beside them
# With every other cell locked, a cell that a repair sized up or added can
# find its nearest free site hundreds of microns away, where it no longer
# serves the pins that it drives and loads its driver with the wire instead.
# So the cells within `window_um` of a repaired cell, but not the clock
# tree's, are legalized with it, and each gets its mirroring back afterwards,
# since the legalizer puts every cell that it may move in its row's
# orientation. The rest of the placement, and the nets that the routing has
# already laid to it, stay as they are.
#
# A resized cell that still lands more than `limit_um` from its place, or
# that the legalizer cannot place, gets its old master back at its old
# place. The default of 50 um adds about 9 fF of wire, the input load of one
# buf_8. A new buffer that lands that far has mostly been put over a macro,
# on the straight line between its driver and its loads, and the legalizer
# then found room for it up to 240 um away, with up to 900 um of detour. It
# is put again on that line clear of the macros and legalized once more, and
# taken out if it still lands far. Returns the cells that were taken back.
proc legalize_repair {before {limit_um 50} {window_um 30}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $micron}]
    set origins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED"
                && !([dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName])} {
            dict set origins $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }

    set taken_back {}
    set far {}
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set failed [catch {legalize_window $origins $window_um} message]

        # Cells to take back
        set drop {}
        set far {}
        if {$failed} {
            set drop [legalize_failures]
            puts "legalization attempt $attempt failed ($message) on [llength $drop] cells"
        } else {
            set drop [cells_moved_over $origins $limit]
        }
        set reverted 0
        foreach name $drop {
            if {![dict exists $before $name] || $name in $taken_back} {
                lappend far $name
                continue
            }
            set inst [$block findInst $name]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
            $inst setDoNotTouch $touch
            lassign [dict get $origins $name] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend taken_back $name
            incr reverted
        }
        if {$failed && $reverted == 0 && [llength $far] > 0} {
            break
        }
        if {!$failed && $reverted == 0} {
            break
        }
        if {$failed && ($reverted == 0 || $attempt == 3)} {
            error "legalization of the repaired cells failed: $message"
        }
    }
    puts "repair legalized: [llength $taken_back] resized cells taken back"

    # New cells that landed far, put on their driver's line
    set removed 0
    if {[llength $far] > 0} {
        puts "new cells more than $limit_um um from where the repair put them: [llength $far]"
        set targets [dict create]
        foreach name $far {
            set inst [$block findInst $name]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                puts "new cell [[$inst getMaster] getName] $name left where it landed"
                continue
            }
            lassign [line_place $inst] x y
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            $inst setPlacementStatus PLACED
            dict set targets $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
        set drop {}
        for {set attempt 1} {$attempt <= 3} {incr attempt} {
            if {![catch {legalize_window $targets $window_um} message]} {
                set drop [concat $drop [cells_moved_over $targets $limit]]
                break
            }
            set failures [legalize_failures]
            set undone 0
            foreach name $failures {
                if {[dict exists $targets $name]} {
                    remove_new_buffer [$block findInst $name]
                    dict unset targets $name
                    incr undone
                    incr removed
                }
            }
            puts "new cells without a site on their line, taken out: $undone"
            if {$undone == 0 || $attempt == 3} {
                error "legalization of the new cells failed: $message"
            }
        }
        foreach name $drop {
            remove_new_buffer [$block findInst $name]
            incr removed
        }
        puts "new buffers placed again on their line: [expr {[dict size $targets] - [llength $drop]}], taken out: $removed"
    }
    return $taken_back
}

# One legalization of the cells near `origins`, a dict of cells by name
# with their place and orientation
proc legalize_window {origins window_um} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set window [expr {$window_um * $micron}]
    set near [dict create]
    dict for {name origin} $origins {
        lassign $origin x y
        dict set near [expr {$x / $window}],[expr {$y / $window}] 1
    }

    # Clock tree cells, and cells outside every window, are held
    set held {}
    set free [dict create]
    set mirrored [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[$inst getOrient] in {MY R180}} {
            dict set mirrored [$inst getName] 1
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend held $inst
            continue
        }
        if {[dict exists $origins [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $window}]
        set row [expr {$y / $window}]
        set inside 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
                    set inside 1
                }
            }
        }
        if {$inside} {
            dict set free [$inst getName] [list $x $y]
        } else {
            lappend held $inst
        }
    }

    foreach inst $held {
        $inst setPlacementStatus LOCKED
    }
    set failed [catch {detailed_placement -report_file_name $::env(BUILD_DIR)/reports/legalize_failures.json} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # setOrient keeps the origin, so the cell's corner is set again
    dict for {name value} $mirrored {
        set inst [$block findInst $name]
        set orient [$inst getOrient]
        if {$orient in {R0 MX}} {
            lassign [$inst getLocation] x y
            $inst setOrient [dict get {R0 MY MX R180} $orient]
            $inst setLocation $x $y
        }
    }
    if {$failed} {
        error $message
    }

    set moved 0
    set moved_distance 0
    dict for {name location} $free {
        lassign $location x y
        lassign [[$block findInst $name] getLocation] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance > 0} {
            incr moved
            set moved_distance [expr {$moved_distance + $distance}]
        }
    }
    puts [format "legalized %d cells with %d beside them free to move: %d moved, %.0f um in all" \
        [dict size $origins] [dict size $free] $moved [expr {$moved_distance / double($micron)}]]
}

# Cells of `origins` that landed more than `limit` database units away
proc cells_moved_over {origins limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set names {}
    dict for {name origin} $origins {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign $origin x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance > $limit} {
            puts [format "legalized %.1f um away: %s (%s)" [expr {$distance / double($micron)}] \
                $name [[$inst getMaster] getName]]
            lappend names $name
        }
    }
    return $names
}

# A place for a buffer on the line from its driver to the centre of its
# loads, clear of the macros and their halos. An SRAM output buffer looks
# from the pin outwards, an input buffer from the pin back, and a repeater
# from the middle of the line.
proc line_place {inst} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set margin [expr {25 * $micron}]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    lassign [$inst getLocation] x y
    set driver_x $x
    set driver_y $y
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
            incr loads
        }
    }
    if {$loads == 0} {
        return [list $x $y]
    }
    set load_x [expr {$sum_x / $loads}]
    set load_y [expr {$sum_y / $loads}]
    set name [$inst getName]
    if {[string match sram_out_* $name]} {
        set steps {0.0 0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0}
    } elseif {[string match sram_in_* $name]} {
        set steps {1.0 0.9 0.8 0.7 0.6 0.5 0.4 0.3 0.2 0.1 0.0}
    } else {
        set steps {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9 0.0 1.0}
    }
    set boxes {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            set box [$other getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach step $steps {
        set point_x [expr {round($driver_x + $step * ($load_x - $driver_x))}]
        set point_y [expr {round($driver_y + $step * ($load_y - $driver_y))}]
        set clear 1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$point_x > $x0 && $point_x < $x1 && $point_y > $y0 && $point_y < $y1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $point_x $point_y]
        }
    }
    return [list $load_x $load_y]
}

# A new buffer out again: its loads go back to its input net
proc remove_new_buffer {inst} {
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set input_touch [$input isDoNotTouch]
    $input setDoNotTouch 0
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            # The SRAM pin buffers are dont_touch, and their pins with them
            set touch [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $touch
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    $inst setDoNotTouch 0
    $output setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $input setDoNotTouch $input_touch
    puts "taken out: $name"
}

# A step with every placed cell locked
# repair_antennas and the SRAM pin pass put every movable cell back in its
# row's orientation (the mirrored cells of a tree database went from 21,609 to
# 73 in the antenna repair), and on a routed database they would also move
# pins under their wires.
# The placed cells are therefore locked around such a step, so only the cells
# that it adds move.
proc with_placed_cells_locked {body} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set code [catch {uplevel 1 $body} result options]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return -options $options $result
}

# Antenna diodes at the SRAM and pad pins
# The GDS antenna check counts the macros' own wires and gates, which
# check_antennas cannot see from the abstract: a macro's wire takes up to 41%
# of an input's ratio, and a read data output protects its net only from the
# metal that joins it inside the macro. The pads' abstracts carry no antenna
# values at all. So every SRAM and pad input, and every gate that an SRAM or
# pad output drives, gets a diode of its own on its net. Each diode
# names its gate in a property, so a later call adds diodes only where a
# repair has put a new gate on such a net or a new cell between a gate and
# its diode. Only the new diodes move in the legalization, and one that finds
# no site is taken out again and reported.
proc macro_pin_diodes {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

    # Gates to protect
    set gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            switch [[$iterm getMTerm] getIoType] {
                INPUT {
                    lappend gates [list $net $iterm]
                }
                OUTPUT {
                    foreach load [$net getITerms] {
                        set master [[$load getInst] getMaster]
                        if {[[$load getMTerm] getIoType] eq "INPUT" && ![$master isBlock]
                                && ![$master isPad] && $master ne $diode_master} {
                            lappend gates [list $net $load]
                        }
                    }
                }
            }
        }
    }

    # Gates that have their diode on their net already
    set protected [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $diode_master} {
            continue
        }
        set property [odb::dbStringProperty_find $inst protects]
        set net [[$inst findITerm A] getNet]
        if {$property ne "NULL" && $net ne "NULL"} {
            dict set protected [list [$net getName] [$property getValue]] 1
        }
    }

    # A new diode for every other gate
    set index 0
    set added [dict create]
    foreach entry $gates {
        lassign $entry net iterm
        set gate_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $protected [list [$net getName] $gate_name]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        while {[$block findInst macro_antenna_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $diode_master macro_antenna_$index]
        [$diode findITerm A] connect $net
        odb::dbStringProperty_create $diode protects $gate_name
        $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
        $diode setPlacementStatus PLACED
        dict set added [$diode getName] [list $diode $x $y]
    }

    # Legalization of the new diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed 0
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set code [catch {detailed_placement -report_file_name $::env(BUILD_DIR)/reports/legalize_failures.json} message]
        if {$code == 0} {
            break
        }
        set undone 0
        foreach name [legalize_failures] {
            if {[dict exists $added $name]} {
                odb::dbInst_destroy [lindex [dict get $added $name] 0]
                dict unset added $name
                incr undone
                incr removed
            }
        }
        if {$undone == 0 || $attempt == 3} {
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            error "legalization of the SRAM pin diodes failed: $message"
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Distance from each new diode to its gate
    set distances {}
    dict for {name entry} $added {
        lassign $entry diode x y
        lassign [$diode getLocation] diode_x diode_y
        lappend distances [expr {(abs($diode_x + [$diode_master getWidth] / 2 - $x) + abs($diode_y - $y)) / double($micron)}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    if {$count > 0} {
        puts [format "SRAM and pad pin diodes: %d gates, %d added, %d without a site taken out, distance to the gate median %.1f um, 90th percentile %.1f um, farthest %.1f um" \
            [llength $gates] $count $removed [lindex $distances [expr {$count / 2}]] \
            [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end]]
    } else {
        puts "SRAM and pad pin diodes: [llength $gates] gates, none added, $removed without a site taken out"
    }
    return $count
}
