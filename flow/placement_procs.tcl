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
# So the neighbours may move aside: every cell but the clock tree's is
# legalized, and each cell gets its mirroring back afterwards, since the
# legalizer puts every cell that it may move in its row's orientation. A
# resized cell that still lands more than `limit_um` from its place, or
# that the legalizer cannot place, gets its old master back at its old
# place. The default of 50 um adds about 9 fF of wire, the input load of one
# buf_8. Returns the cells that were taken back.
proc legalize_repair {before {limit_um 50}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {$limit_um * $micron}]
    set origins [dict create]
    set mirrored [dict create]
    set clock_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {!([dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName])} {
            dict set origins $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
        if {[$inst getOrient] in {MY R180}} {
            dict set mirrored $name 1
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
        }
    }
    set taken_back {}
    set far {}
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        foreach inst $clock_cells {
            $inst setPlacementStatus LOCKED
        }
        set failed [catch {detailed_placement -report_file_name $::env(BUILD_DIR)/reports/legalize_failures.json} message]
        foreach inst $clock_cells {
            $inst setPlacementStatus PLACED
        }
        # setOrient keeps the origin, so the cell's corner is set again
        foreach inst [$block getInsts] {
            set orient [$inst getOrient]
            if {[dict exists $mirrored [$inst getName]] && $orient in {R0 MX}} {
                lassign [$inst getLocation] x y
                $inst setOrient [dict get {R0 MY MX R180} $orient]
                $inst setLocation $x $y
            }
        }

        # Cells to take back
        set drop {}
        set far {}
        if {$failed} {
            set drop [legalize_failures]
            puts "legalization attempt $attempt failed ($message) on [llength $drop] cells"
        } else {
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
                    lappend drop $name
                }
            }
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
        if {!$failed && $reverted == 0} {
            break
        }
        if {$failed && ($reverted == 0 || $attempt == 3)} {
            error "legalization of the repaired cells failed: $message"
        }
    }
    puts "repair legalized: [llength $taken_back] resized cells taken back"
    if {[llength $far] > 0} {
        puts "new cells more than $limit_um um from where the repair put them: [llength $far]"
    }
    return $taken_back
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
