source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/placement_procs.tcl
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
# names gets a diode beside it, placed with every other cell locked.
#
# The global routing of the routed database is kept, and only the nets that
# the ECO changes get new guides: each hold session repairs inside an
# incremental global routing, and so are the diodes placed here. From a new
# global routing the clock nets come out on other routes, and a path that the
# hold session left at +0.12 ns read -0.21 ns at sign-off.
#
# Clock nets take their diodes before the incremental global routing opens, so
# they keep their guides and the router lays them again where the hold
# sessions measured them. Placed inside the window, diodes on clock nets gave
# those nets new routes, and gated registers were clocked 0.24 ns later at
# sign-off than in the hold session.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pins {}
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
    lappend diode_pins [list $net [$inst findITerm $pin_name]]
}
close $channel

set diode_index 0
proc place_diodes {clock} {
    global block diode_master diode_pins diode_index
    set placed {}
    foreach entry $diode_pins {
        lassign $entry net iterm
        if {([$net getSigType] eq "CLOCK") != $clock} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master eco_antenna_$diode_index]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diode_index
        lappend placed $diode
    }
    set existing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
            lappend existing $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $existing {
        $inst setPlacementStatus PLACED
    }
    return [llength $placed]
}

puts "antenna diodes on clock nets: [place_diodes 1]"
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental -allow_congestion
puts "antenna diodes on other nets: [place_diodes 0]"

# Pin diodes of the gates that the hold sessions put on SRAM and pad nets
macro_pin_diodes
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/eco_congestion.rpt

# Pins of the changed nets outside their guides, which the detailed router
# has to reach on its own (the routed database already has a few, on scan
# inputs)
set changed 0
set outside 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [lsort $pins]} {
        continue
    }
    incr changed
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr outside
            if {$outside <= 20} {
                puts "outside its guides: $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "nets changed by the ECO: $changed"
puts "pins of changed nets outside their guides: $outside"

# Antenna repair that keeps going where a diode finds no site
# The SRAM and pad pin diodes of the global routing stage take many of the
# free sites by the macros, and the repair's legalization can then fail on a
# few of its diodes (DPL-0036 on two of them). Those diodes are taken out,
# and their nets are left to the routed check below.
proc repair_antennas_placed {iterations margin} {
    if {![catch {repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin $margin} message]} {
        return
    }
    puts "antenna repair stopped: $message"
    set block [ord::get_db_block]
    set removed 0
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_placement -report_file_name $::env(BUILD_DIR)/reports/legalize_failures.json}]} {
            if {$removed == 0} {
                error $message
            }
            puts "antenna repair diodes without a site, taken out: $removed"
            return
        }
        set undone 0
        foreach name [legalize_failures] {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                odb::dbInst_destroy $inst
                incr undone
                incr removed
            }
        }
        if {$undone == 0} {
            break
        }
    }
    error "legalization after the antenna repair failed on cells other than its diodes"
}

# Antennas of the new routing
# A margin of 20% left 25 nets over the ratio after detailed routing (worst
# 223 on Metal3), so the estimate keeps a margin of 40%.
with_placed_cells_locked {
    repair_antennas_placed 8 40
}

# Cells added, taken out, sized or moved since the routing
set cells [dict create]
set channel [open $build/9_1_eco_cells.txt]
while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
}
close $channel
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
            || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr cells_changed
    }
    dict unset cells $name
}
incr cells_changed [dict size $cells]
puts "cells changed since the routing: $cells_changed"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Detailed routing follows the guides, kept or new. The router cannot take up
# its own routing again here: it stops on the off-grid access wires of the
# SRAM and pad pins (DRT-1010), and with those nets cleared it spent over half
# an hour in its pin query without routing a net. So every signal wire is
# cleared and every net is routed again inside its guides, unless the ECO
# has changed no cell and no net.
if {$changed == 0 && $cells_changed == 0} {
    puts "routing kept: the ECO changed no cell and no net"
} else {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: every signal net, inside its guides"
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
}

# Antennas of the detailed routing
# The margin at global routing does not reach every net that detailed routing
# breaks (32 nets over the ratio, worst 438 on Metal3, without this step). Up
# to three times, the routed check drives a repair on the routed wires, with
# the fillers out so that the new cells find room, and the nets that the
# check names lose their wires and are routed again whole.
#
# The first round places diodes. A diode that finds no site beside its gate
# can be joined to it through Metal3, and then leaves the gate's Metal2 run
# unprotected (ratio 296.6 after two diode rounds on a 330 um Metal2 run into
# a flop's D pin). Later rounds therefore give each gate still named a buf_8
# beside it: the long run then ends on the buffer's input, whose gate area is
# 3.2 times a flop's D input, and the short net to the gate has the buffer's
# output diffusion on it. Clock nets keep to diodes.
set antenna_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set antenna_index 0
for {set round 1} {$round <= 3} {incr round} {
    set report $build/reports/eco_antenna_routed_$round.rpt
    set violations [check_antennas -report_file $report]
    if {![string is integer -strict $violations]} {
        error "check_antennas returned '$violations', not a count of nets"
    }
    puts "antenna nets after detailed routing, round $round: $violations"
    if {$violations == 0} {
        break
    }
    # The report lists every pin of a named net, and the violated layers
    # under the pins that break the rule
    set nets {}
    set gates {}
    set net NULL
    set iterm NULL
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s*(\S+)} $line -> name]} {
            set net [$block findNet $name]
            lappend nets $net
            continue
        }
        if {[regexp {^\s*Pin:\s*(\S+)/(\S+)\s} $line -> inst_name pin_name] && $net ne "NULL"} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "antenna report names an unknown instance $inst_name"
            }
            set iterm [$inst findITerm $pin_name]
            continue
        }
        if {[string match *VIOLATED* $line] && $iterm ne "NULL"} {
            if {[lsearch -exact $gates [list $net $iterm]] < 0} {
                lappend gates [list $net $iterm]
            }
        }
    }
    close $channel
    if {[llength $nets] == 0 || "NULL" in $nets} {
        error "antenna report $report names no known net"
    }
    remove_fillers
    if {$round == 1} {
        with_placed_cells_locked {
            repair_antennas_placed 3 10
        }
    } else {
        set clock_gates 0
        foreach entry $gates {
            if {[[lindex $entry 0] getSigType] eq "CLOCK"} {
                incr clock_gates
            }
        }
        if {$clock_gates > 0} {
            with_placed_cells_locked {
                repair_antennas_placed 1 10
            }
        }
        global_route -start_incremental -allow_congestion
        set before [placed_masters]
        set inserted [dict create]
        set buffered 0
        foreach entry $gates {
            lassign $entry net iterm
            if {[$net getSigType] eq "CLOCK"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set buffer [odb::dbInst_create $block $antenna_buffer eco_antenna_buffer_$antenna_index]
            set gate_net [odb::dbNet_create $block eco_antenna_net_$antenna_index]
            incr antenna_index
            $iterm disconnect
            $iterm connect $gate_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $gate_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend nets $gate_net
            dict set inserted [$buffer getName] [list $buffer $iterm $net $gate_net]
            incr buffered
        }
        puts "antenna buffers beside their gates: $buffered"

        # A buffer that finds no site is taken out again, and its gate is
        # left to the next round
        for {set attempt 1} {$attempt <= 3} {incr attempt} {
            if {![catch {legalize_changed $before} message]} {
                break
            }
            set failed [legalize_failures]
            set undone 0
            foreach name $failed {
                if {![dict exists $inserted $name]} {
                    continue
                }
                lassign [dict get $inserted $name] buffer iterm net gate_net
                $iterm disconnect
                $iterm connect $net
                odb::dbInst_destroy $buffer
                set nets [lsearch -all -inline -not -exact $nets $gate_net]
                odb::dbNet_destroy $gate_net
                dict unset inserted $name
                incr undone
            }
            puts "antenna buffers without a site, taken out: $undone"
            if {$undone == 0 || $attempt == 3} {
                error "legalization of the antenna buffers failed: $message"
            }
        }
        global_route -end_incremental -allow_congestion
    }
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $build/reports/eco_drc_antenna_$round.rpt -verbose 1
}

# No extraction here
# The extraction rewrites the wires in memory and drops the router's
# minimum-area patches (write_def gave 75,335 RECT entries before
# extract_parasitics and 238 after), and a database written after it had
# 16,494 Min_Area markers on Metal2 at sign-off. Extraction therefore stays
# out of every session that writes a routed database. final.tcl writes its
# database before it extracts, and the hand-off SPEF is extracted in a
# session of its own.

# Antennas after the repair
check_antennas -report_file $build/reports/eco_antenna_after.rpt

source $::env(FLOW_DIR)/supplies.tcl
connect_supplies
write_db $build/$::env(ECO_OUTPUT)
