source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/9_1_eco_work.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Clocks as built
# Until round eleven this session timed with ideal clocks, so its setup repair
# saw neither the tree's skew nor the port budgets that follow the tree (runU:
# -1.25 ns at tx_data[0] on its estimate, +4.5 ns there at sign-off).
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
# incremental global routing, and so are the diodes placed here. Round seven
# cleared every wire and routed the whole design again from a new global
# routing, and the clock nets came out on other routes: the hold session had
# left lane 3's coef_word at +0.12 ns on the routed wires, and sign-off read
# -0.21 ns there after the new routing.
#
# Clock nets take their diodes before the incremental global routing opens, so
# they keep their guides and the router lays them again where the hold
# sessions measured them. In round nine the 10 diodes for clock nets were
# placed inside the window, those nets got new routes, and lane 0's gated
# registers were clocked 0.24 ns later at sign-off than in the hold session.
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

# Setup repair on the routed extraction
# The resizer cannot work on a detailed-routed database here (it crashes in
# the global router's net callback), but it can inside this session's
# incremental global routing, as in the global routing stage. Buffer removal
# stays off, so the hold buffers of the sessions before stay in.
#
# Round eleven repaired on the global-route estimate with ideal clocks, which
# read +0.03 ns after the repair while sign-off read -1.107 ns at 233
# endpoints on the result (runU). With propagated clocks and the functional
# constraints the estimate read -0.70 ns and -16.5 ns of TNS on that session's
# input, where the extraction reads -1.04 ns and -34.7 ns, because it took
# Metal5 at half its extracted capacitance. With the fitted Metal4 and Metal5
# values it reads -1.24 ns and -40.0 ns there, now on the safe side but still
# 0.2 ns off. The repair therefore reads the extraction of the routed
# database, scaled to the slow corner, and only the nets that it changes take
# the estimate.
#
# Rebuffering stops here on nets whose kept guides miss a pin (RSZ-0074 on
# runV's database), so the repair sizes gates and swaps pins only.
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental -allow_congestion

# SRAM pins again
# The pass of the global routing stage works on estimates, and the routed
# wires of some SRAM nets come out longer. In round eight sign-off read
# 94.6 fF on coef_bank_1 A_DOUT[39] against 64 fF, and 0.60 ns of slew on
# coef_bank_4 A_MEN, which that pass had left alone. The same pass therefore
# runs again on the routed extraction of the slow corner; the estimates take
# over again for the setup repair.
set before [placed_masters]
read_spef $build/9_1_eco_routed_slow.spef
with_placed_cells_locked {
    source $::env(FLOW_DIR)/sram_pins.tcl
}
report_worst_slack -max
report_tns

# The SRAM pin buffers may be sized up here, since buffer removal is off. In
# runU the buf_2 after coef_bank_0 A_DOUT[13] drove 121 fF with 0.39 ns of
# slew on the worst read path into lane 0.
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_buffering -skip_gate_cloning
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Legalization with a wider reach
# In runY some of the 395 cells that the repair sized up found no site within
# the legalizer's default reach with every other cell locked (DPL-0036), as in
# that run's global routing stage. The cells that legalize_changed locked are
# still locked after such a failure, so only the changed cells are placed
# again, with a wider reach; every net is routed again below.
set locked_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        lappend locked_before $inst
    }
}
if {[catch {legalize_changed $before} message]} {
    puts "legalization of the repaired cells failed: $message"
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && $inst ni $locked_before} {
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {2000 400}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalized again with a reach of 2000 sites and 400 rows, [llength $locked] cells locked"
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/eco_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Antennas of the new routing
# A margin of 20% left 25 nets over the ratio after detailed routing in the
# closing run (worst 223 on Metal3), so the estimate keeps a margin of 40%.
with_placed_cells_locked {
    repair_antennas sg13g2_antennanp -iterations 8 -ratio_margin 40
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Detailed routing follows the guides, kept or new. The router cannot take up
# its own routing again here: it stops on the off-grid access wires of the
# SRAM and pad pins (DRT-1010), and with those nets cleared it spent over half
# an hour in its pin query without routing a net. So every signal wire is
# cleared and every net is routed again inside its guides.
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

# Antennas of the detailed routing
# The margin at global routing does not reach every net that detailed routing
# breaks: the round-three closing run kept 32 nets over the ratio, worst 438 on
# Metal3. Twice at most, the routed check drives a diode repair on the routed
# wires, with the fillers out so that the diodes find room, and an incremental
# route of what changed.
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas -report_file $build/reports/eco_antenna_routed_$round.rpt]
    if {![string is integer -strict $violations]} {
        error "check_antennas returned '$violations', not a count of nets"
    }
    puts "antenna nets after detailed routing, round $round: $violations"
    if {$violations == 0} {
        break
    }
    remove_fillers
    with_placed_cells_locked {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    }
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    detailed_route -output_drc $build/reports/eco_drc_antenna_$round.rpt -verbose 1
}

# No extraction here
# Round seven extracted the routed wires in this session to report the slack
# that sign-off would read, and then wrote the database: the router's last
# pass had ended with no violation, and sign-off found 16,494 Min_Area markers
# on Metal2, 2,502 on Metal3 and 681 on Metal4 in it (run runL). The
# extraction rewrites the wires in memory: on runJ's ECO database, write_def
# before and after extract_parasitics gave 75,335 and 238 RECT entries, so the
# router's minimum-area patches are gone after it. Extraction therefore stays
# out of every session that writes a routed database; final.tcl writes its
# database before it extracts, and the hand-off SPEF is extracted in a
# session of its own.

# Antennas after the repair
check_antennas -report_file $build/reports/eco_antenna_after.rpt

source $::env(FLOW_DIR)/supplies.tcl
connect_supplies
write_db $build/9_1_eco.odb
