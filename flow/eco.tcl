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

# Wires of every net whose pins changed are routed again
# The hold sessions ran before this one, so each changed net has one pin taken
# off and put back once the incremental route is open, which marks it.
global_route -start_incremental
set touched 0
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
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
puts "nets routed again: $touched"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 0

# Clock antennas
# The antenna repair before detailed routing skips clock nets. Any clock net
# that the routed check still finds gets a diode beside each of its sinks,
# and its wires are routed again.
set report $build/reports/eco_antenna.rpt
check_antennas -report_file $report
set clock_nets {}
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name] || [regexp {^\s*Net\s+(\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
}
close $channel
set clock_nets [lsort -unique $clock_nets]
puts "clock nets over the antenna ratio: [llength $clock_nets]"
if {[llength $clock_nets] > 0} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_index 0
    remove_fillers
    global_route -start_incremental
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master clock_antenna_$diode_index]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr diode_index
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set existing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_antenna_* [$inst getName]]} {
            lappend existing $inst
        }
    }
    foreach inst $existing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $existing {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $build/reports/eco_antenna_drc.rpt -verbose 0
    check_antennas -report_file $build/reports/eco_antenna_after.rpt
    puts "clock antenna diodes: $diode_index"
}

global_connect
write_db $build/9_1_eco.odb
