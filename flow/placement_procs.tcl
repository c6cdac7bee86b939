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
# orientation, which undoes the mirroring of the placement stages (in round
# nine 1,184 scan flops lost it in the tree stage, and the chain links grew
# from 70 to 89 mm), and on a routed database it would move pins under their
# wires.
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
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalized with [llength $locked] cells locked"
}

# A step with every placed cell locked
# repair_antennas and the SRAM pin pass put every movable cell back in its
# row's orientation: on a tree database of round ten the mirrored cells went
# from 21,609 to 73 in the antenna repair and to 2 in the SRAM pin pass, and in
# that run's global routing stage the chain links lost what the mirroring had
# gained. On a routed database they would also move pins under their wires.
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
