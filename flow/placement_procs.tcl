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
