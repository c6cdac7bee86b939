source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl
set block [ord::get_db_block]

set connections [dict create]
set channel [open $build/9_1_eco_connections.txt]
while {[gets $channel line] >= 0} {
    dict set connections [lindex $line 0] [lindex $line 1]
}
close $channel

# Antenna diodes
# Antenna repair before detailed routing leaves the clock nets alone, and the
# routed check still finds some nets over the ratio. Each pin that the check
# names gets a diode beside it, placed with every other cell locked, so that
# the one incremental route below takes these nets with the hold buffers.
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_index 0
set net NULL
set channel [open $build/reports/eco_antenna_before.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s*(\S+)} $line -> name]} {
        set net [$block findNet $name]
        continue
    }
    if {![regexp {^\s*Pin:\s*(\S+)/(\S+)\s} $line -> inst_name pin_name] || $net eq "NULL"} {
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "antenna report names an unknown instance $inst_name"
    }
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diode_index]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_index
}
close $channel
puts "antenna diodes: $diode_index"
set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_antenna_* [$inst getName]]} {
        lappend existing $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $existing {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed are routed again
# The hold sessions ran before this one, so each changed net has one pin taken
# off and put back once the incremental route is open, which marks it. Nets on
# SRAM and pad pins go too: their pins lie off the track grid, and the router
# cannot read back its own off-grid access wires (DRT-1010).
set touched 0
set off_grid 0
foreach net [$block getNets] {
    set pins {}
    set on_macro 0
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
            set on_macro 1
        }
    }
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]}]
    if {$on_macro && !$changed && [$net getSigType] ni {POWER GROUND}} {
        incr off_grid
    }
    if {$changed || ($on_macro && [$net getSigType] ni {POWER GROUND})} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        incr touched
    }
}
global_route -end_incremental
puts "nets routed again: $touched, of which $off_grid only for their SRAM or pad pins"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 0

# Antennas after the repair
check_antennas -report_file $build/reports/eco_antenna_after.rpt

global_connect
write_db $build/9_1_eco.odb
