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

# Legalization of a repair's cells, near their loads or not at all
# With every other cell locked, a cell that a repair sized up can find its
# nearest free site hundreds of microns away, where it no longer serves the
# pins that it drives and loads the driver with the wire instead. Each changed
# cell that the legalizer cannot place, or places further than `limit_um`
# from where the repair put it, is taken back: a resized cell gets its old
# master at its old place, and a new buffer is removed. The rest is
# legalized again, up to four times. The default of 50 um adds about 9 fF of
# wire, the input load of one buf_8. Returns the cells that were taken back.
proc legalize_repair {before {limit_um 50}} {
    set block [ord::get_db_block]
    set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set masters $before
    set origins [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED"
                && !([dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName])} {
            dict set origins $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    set settled {}
    set taken_back {}
    set removed 0
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set drop {}
        if {[catch {legalize_changed $before} message]} {
            set drop [legalize_failures]
            puts "legalization attempt $attempt failed ($message) on [llength $drop] cells"
            if {[llength $drop] == 0 || $attempt == 4} {
                error "legalization of the repaired cells failed: $message"
            }
        } else {
            dict for {name origin} $origins {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || $name in $settled} {
                    continue
                }
                lassign $origin x y
                lassign [$inst getLocation] new_x new_y
                set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
                if {$distance > $limit} {
                    puts [format "legalized %.1f um away: %s (%s)" [expr {$distance / double([$block getDbUnitsPerMicron])}] \
                        $name [[$inst getMaster] getName]]
                    lappend drop $name
                }
            }
            if {[llength $drop] == 0} {
                break
            }
            if {$attempt == 4} {
                puts "changed cells still more than $limit_um um from where the repair put them: [join $drop { }]"
                break
            }
        }

        # Take the changes back
        set buffers {}
        foreach name $drop {
            set inst [$block findInst $name]
            if {$name in $settled} {
                continue
            }
            if {[dict exists $masters $name]} {
                set touch [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
                $inst setDoNotTouch $touch
                lassign [dict get $origins $name] x y orient
                $inst setLocation $x $y
                $inst setOrient $orient
                # Left movable, in case a changed neighbour took its old site
                dict set before $name {}
                lappend taken_back $name
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $name
            }
            lappend settled $name
        }
        if {[llength $buffers] > 0} {
            remove_buffers {*}$buffers
            foreach name $buffers {
                if {[$block findInst $name] eq "NULL"} {
                    incr removed
                }
            }
        }
    }
    puts "repair legalized: [llength $taken_back] resized cells taken back, $removed new buffers removed"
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
