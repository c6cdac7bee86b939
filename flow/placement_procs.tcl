# Masters of the placed cells, by instance name
# Their places go to ::placed_sites, where legalize_repair finds the place
# to which a resized cell returns: the resizer moves a cell that it sizes
# so that its centre stays, and a cell given its old master back at that
# point overlaps its neighbour.
proc placed_masters {} {
    set masters [dict create]
    set ::placed_sites [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
            dict set ::placed_sites [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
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
# orientation. A window of 0 moves the repaired cells and the diodes beside
# them alone, which the routed database needs: a routed cell that moves
# leaves its pins off the routing that the ECO keeps.
#
# A resized cell that still lands more than `limit_um` from its place, or
# that the legalizer cannot place, gets its old master back at its old
# place. The default of 50 um adds about 9 fF of wire, the input load of one
# buf_8. A new cell is judged against the pins that it serves (see
# served_distance), not against the point where the repair put it, since
# that point can lie over a macro. One that lands farther than `limit_um`
# from them is put again at the nearest open point to them and legalized
# once more. A new buffer that still lands far is taken out, unless its name
# matches `keep_far`: an SRAM pin buffer stays, since the pin would otherwise
# drive the whole net, and so does a hold buffer, since its delay is wanted.
# Those are reported. Returns the cells that were taken back.
proc legalize_repair {before {limit_um 50} {window_um 30} {keep_far {^sram_(in|out)_}}} {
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
            set resized [dict filter $origins script {name origin} {dict exists $before $name}]
            set drop [concat [cells_moved_over $resized $limit] \
                [far_new_cells [dict keys [dict filter $origins script {name origin} {expr {![dict exists $before $name]}}]] $limit_um]]
        }
        # A cell taken back leaves the repaired set, so that the next
        # legalization holds it at its old place like any unchanged cell
        set reverted 0
        foreach name $drop {
            if {![dict exists $before $name]} {
                lappend far $name
                continue
            }
            if {$name in $taken_back} {
                continue
            }
            set inst [$block findInst $name]
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
            $inst setDoNotTouch $touch
            lassign [dict get $::placed_sites $name] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            dict unset origins $name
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
    # The cells taken back in the last attempt stand at their old places,
    # which a repaired neighbour may overlap now
    if {$reverted > 0} {
        legalize_window $origins $window_um
    }
    puts "repair legalized: [llength $taken_back] resized cells taken back"

    # New cells far from their pins, put again at the nearest open point
    set removed 0
    set kept_far 0
    if {[llength $far] > 0} {
        puts "new cells more than $limit_um um from the pins that they serve: [llength $far]"
        set targets [dict create]
        foreach name [lsort -unique $far] {
            set inst [$block findInst $name]
            lassign [open_point {*}[served_point $inst]] x y
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
                [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set targets $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
        for {set attempt 1} {$attempt <= 3} {incr attempt} {
            if {![catch {legalize_window $targets $window_um} message]} {
                break
            }
            set failures [legalize_failures]
            set undone 0
            foreach name $failures {
                if {[dict exists $targets $name]} {
                    remove_new_cell [$block findInst $name]
                    dict unset targets $name
                    incr undone
                    incr removed
                }
            }
            puts "new cells without a site near their pins, taken out: $undone"
            if {$undone == 0 || $attempt == 3} {
                error "legalization of the new cells failed: $message"
            }
        }
        foreach name [far_new_cells [dict keys $targets] $limit_um] {
            set inst [$block findInst $name]
            if {[regexp $keep_far $name]} {
                puts [format "new cell kept %.1f um from the pins that it serves: %s" [served_distance $inst] $name]
                incr kept_far
                continue
            }
            remove_new_cell $inst
            incr removed
        }
        puts "new cells placed again near their pins: [expr {[dict size $targets] - $removed}], taken out: $removed, kept far: $kept_far"
    }
    return $taken_back
}

# One legalization of the cells near `origins`, a dict of cells by name
# with their place and orientation
proc legalize_window {origins window_um} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    # A window of 0 frees only the diodes within 20 um of a repaired cell,
    # which have one pin each and take many of the free sites by the macros
    set diodes_only [expr {$window_um <= 0}]
    set window [expr {($diodes_only ? 20 : $window_um) * $micron}]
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
        if {$diodes_only && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            lappend held $inst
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

# A new cell out again: a buffer's or delay cell's loads go back to its
# input net, and a diode simply goes
proc remove_new_cell {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        odb::dbInst_destroy $inst
        puts "taken out: $name"
        return
    }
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

# The pins that a new cell serves
# An SRAM output buffer serves the macro pin in front of it, an SRAM input
# buffer the nearest macro pin behind it, and a diode the gate named in its
# property. Any other cell serves the pins on its nets: its driver and its
# loads, with the box around them as its place. served_point gives the point
# to aim for, served_distance the Manhattan distance in microns from the
# cell's centre to that pin or box.
proc served_pins {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        set property [odb::dbStringProperty_find $inst protects]
        if {$property ne "NULL"} {
            set gate [gate_iterm [$property getValue]]
            if {$gate ne "NULL"} {
                return [list $gate]
            }
        }
        return {}
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other getInst] eq $inst || [$master getName] eq "sg13g2_antennanp"} {
                continue
            }
            if {[string match sram_out_* $name] && !([$master isBlock] && [$other isOutputSignal])} {
                continue
            }
            if {[string match sram_in_* $name] && !([$master isBlock] && [$other isInputSignal])} {
                continue
            }
            lappend pins $other
        }
    }
    return $pins
}
proc served_box {inst} {
    set pins [served_pins $inst]
    if {[llength $pins] == 0} {
        return {}
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set centre [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    # An SRAM input buffer aims at its nearest macro pin
    if {[string match sram_in_* [$inst getName]]} {
        set best ""
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found px py
            set distance [expr {abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1])}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set box [list $px $py $px $py]
            }
        }
        return $box
    }
    set x0 ""
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            lassign [[$iterm getInst] getLocation] px py
        }
        if {$x0 eq ""} {
            lassign [list $px $py $px $py] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $px)}]
        set y0 [expr {min($y0, $py)}]
        set x1 [expr {max($x1, $px)}]
        set y1 [expr {max($y1, $py)}]
    }
    return [list $x0 $y0 $x1 $y1]
}
proc served_point {inst} {
    set box [served_box $inst]
    lassign [$inst getLocation] x y
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set master [$inst getMaster]
    set x [expr {min(max($x + [$master getWidth] / 2, $x0), $x1)}]
    set y [expr {min(max($y + [$master getHeight] / 2, $y0), $y1)}]
    return [list $x $y]
}
proc served_distance {inst} {
    set box [served_box $inst]
    if {$box eq ""} {
        return 0.0
    }
    lassign $box x0 y0 x1 y1
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {($dx + $dy) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc far_new_cells {names limit_um} {
    set block [ord::get_db_block]
    set far {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set distance [served_distance $inst]
        if {$distance > $limit_um} {
            puts [format "new cell %.1f um from the pins that it serves: %s (%s)" $distance \
                $name [[$inst getMaster] getName]]
            lappend far $name
        }
    }
    return $far
}

# An instance pin by its full name; the instance name may hold a slash
proc gate_iterm {full_name} {
    set split [string last / $full_name]
    set inst [[ord::get_db_block] findInst [string range $full_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $full_name [expr {$split + 1}] end]]
}

# The nearest point to x y outside every macro and its halo, inside the core
# A point inside a keep-out is moved to each of its four edges, and a point
# that lands in the next keep-out is moved on from there, up to three times.
proc open_point {x y} {
    set block [ord::get_db_block]
    # The macros stand still after the floorplan, so their keep-outs are
    # collected once in a session
    if {![info exists ::keep_out_boxes]} {
        set margin [expr {[$block getDbUnitsPerMicron] / 2}]
        set ::keep_out_boxes {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set halo [$inst getHalo]
            set grow [expr {($halo eq "NULL" ? 0 : [$halo xMin]) + $margin}]
            lappend ::keep_out_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    set boxes $::keep_out_boxes
    set core [$block getCoreArea]
    set best ""
    set points [list [list $x $y]]
    for {set pass 0} {$pass < 4 && [llength $points] > 0} {incr pass} {
        set next {}
        foreach point $points {
            lassign $point px py
            if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
                continue
            }
            set inside ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    set inside $box
                    break
                }
            }
            set cost [expr {abs($px - $x) + abs($py - $y)}]
            if {$inside eq ""} {
                if {$best eq "" || $cost < $best} {
                    set best $cost
                    set found $point
                }
                continue
            }
            lassign $inside x0 y0 x1 y1
            lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
        }
        set points $next
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return $found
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
# pad output drives, gets a diode of its own on its net. Each diode names its
# gate in a property. A later call first moves a diode onto its gate's net
# where a repair has put a buffer between them, and then adds diodes only for
# new gates. Only the new diodes move in the legalization.
#
# A diode that lands far from its gate hangs a long stub on the net: beside
# the receive and output buffers, whose pins face the hysteresis states
# across the two halos, diodes found sites up to 330 um away, and the read
# data nets there carried up to 109 fF against 64 fF. So a diode that finds
# no site within `input_limit_um` of a macro or pad input (whose halo alone
# keeps it 20 um away), or within `output_limit_um` of a gate that a macro or
# pad output drives, is taken out again, and the count is reported.
proc macro_pin_diodes {{input_limit_um 100} {output_limit_um 30}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    reattach_pin_diodes

    # Gates to protect, with the farthest place for their diode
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
                    lappend gates [list $net $iterm $input_limit_um]
                }
                OUTPUT {
                    foreach load [$net getITerms] {
                        set master [[$load getInst] getMaster]
                        if {[[$load getMTerm] getIoType] eq "INPUT" && ![$master isBlock]
                                && ![$master isPad] && $master ne $diode_master} {
                            lappend gates [list $net $load $output_limit_um]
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
        lassign $entry net iterm limit_um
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
        dict set added [$diode getName] [list $diode $x $y $limit_um]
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

    # Diodes too far from their gates
    set distances {}
    set far 0
    dict for {name entry} $added {
        lassign $entry diode x y limit_um
        lassign [$diode getLocation] diode_x diode_y
        set distance [expr {(abs($diode_x + [$diode_master getWidth] / 2 - $x) + abs($diode_y - $y)) / double($micron)}]
        if {$distance > $limit_um} {
            odb::dbInst_destroy $diode
            incr far
            continue
        }
        lappend distances $distance
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    if {$count > 0} {
        puts [format "SRAM and pad pin diodes: %d gates, %d added, %d without a site and %d too far taken out, distance to the gate median %.1f um, 90th percentile %.1f um, farthest %.1f um" \
            [llength $gates] $count $removed $far [lindex $distances [expr {$count / 2}]] \
            [lindex $distances [expr {$count * 9 / 10}]] [lindex $distances end]]
    } else {
        puts "SRAM and pad pin diodes: [llength $gates] gates, none added, $removed without a site and $far too far taken out"
    }
    return $count
}

# Each pin diode back on its gate's net
# A buffer that a repair puts in front of a gate moves the gate to a new net
# and leaves the diode on the old one. The diode stays where it is placed, so
# its gate keeps it. A diode whose gate has gone is taken out.
proc reattach_pin_diodes {} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set moved 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $diode_master} {
            continue
        }
        set property [odb::dbStringProperty_find $inst protects]
        if {$property eq "NULL"} {
            continue
        }
        set gate [gate_iterm [$property getValue]]
        if {$gate eq "NULL" || [$gate getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        set pin [$inst findITerm A]
        if {[$pin getNet] ne [$gate getNet]} {
            $pin disconnect
            $pin connect [$gate getNet]
            incr moved
        }
    }
    puts "SRAM and pad pin diodes moved onto their gate's new net: $moved, taken out with their gate: $removed"
}
