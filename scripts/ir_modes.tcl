# Static IR drop in scan shift and in MBIST, typical corner, fed at the supply pads

set limit_pct 2.0
set supply 1.2

proc fail {message} {
    puts "ir check: FAIL $message"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    fail "no database (set DATABASE to an existing .odb)"
}
if {![info exists ::env(MODE)] || $::env(MODE) ni {scan_shift mbist}} {
    fail "set MODE to scan_shift or mbist"
}
set mode $::env(MODE)
if {[info exists ::env(IR_LIMIT_PCT)]} {
    set limit_pct $::env(IR_LIMIT_PCT)
}
set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file join $::env(BUILD_DIR) reports ir]
file mkdir $out_dir

# Typical views
set_thread_count $::env(THREADS)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)

# Repair and tree buffers of a stage before the final one carry no supply
# connection yet, and would drop out of the grid's load without this.
global_connect
read_sdc $root/constraints/$mode.sdc

# Kit resistances
# The flow's databases carry setRC.tcl's signal-wire values in their layers
# (Metal1 at ten times the technology LEF's sheet resistance, vias at a tenth),
# and psm takes its resistances from there. We read the LEF's own values and
# put them back before the grid is solved.
set kit_resistance [dict create]
set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
        continue
    }
    if {[regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set kit_resistance $layer_name $value
    }
}
close $channel
if {![dict exists $kit_resistance Metal1] || ![dict exists $kit_resistance TopMetal2]} {
    fail "no layer resistances in the technology LEF"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        fail "SPEF $::env(SPEF) does not exist"
    }
    read_spef $::env(SPEF)
    puts "parasitics spef $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics placement estimate"
}

# Activity
# Toggles are given per clk_core cycle and handed to STA as densities.
# set_power_activity -activity divides by the shortest clock period whatever
# -clock says, and in MBIST that is clk_tx, whose period reads 0 until traced.
set period [get_property [get_clocks clk_core] period]
proc toggle {pins activity duty} {
    set_power_activity -pins $pins -density [expr {$activity / $::period}] -duty $duty
}

set macros [get_cells -filter "is_memory == 1" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name !~ *CLK"]
toggle $macro_inputs 0 0

if {$mode eq "scan_shift"} {
    # Every chain shifts random data at the tester's 25 MHz, so each scan flop
    # and lockup latch output changes in half the cycles and the logic behind
    # them follows. The memories stay disabled. The TAP is held in reset.
    set shift_cells [get_cells -filter "ref_name =~ sg13g2_sdfrbp* || ref_name =~ sg13g2_dllrq*" *]
    set_power_activity -input -density [expr {0.5 / $period}] -duty 0.5
    toggle [get_pins -of_objects $shift_cells -filter "direction == output"] 0.5 0.5
} else {
    # BIST phase 1 runs eight macros at once, each taking one operation a
    # cycle at 120 MHz. Each is taken as writing on every cycle, the dearer of
    # the two operations in the Liberty. The sequencer and datapath are halted,
    # so the other logic is given a low activity of 0.1.
    set active {
        u_core.u_coef_bank_0.u_macro u_core.u_coef_bank_1.u_macro u_core.u_coef_bank_2.u_macro
        u_core.u_rx_buffer.u_macro u_core.u_out_buffer.u_macro
        u_core.u_hyst_state_0.u_macro u_core.u_hyst_state_1.u_macro u_core.u_creep_memory.u_macro
    }
    set_power_activity -input -density [expr {0.1 / $period}] -duty 0.5
    toggle [all_registers -output_pins] 0.1 0.5
    foreach name $active {
        set macro [get_cells $name]
        toggle [get_pins -of_objects $macro -filter "lib_pin_name == A_BIST_EN || lib_pin_name == A_BIST_MEN || lib_pin_name == A_BIST_WEN"] 0 1
        toggle [get_pins -of_objects $macro -filter "lib_pin_name =~ A_BIST_ADDR* || lib_pin_name =~ A_BIST_DIN* || lib_pin_name =~ A_BIST_BM*"] 0.5 0.5
    }
}

# Mode power
# design_power gives internal, switching, leakage and total for the design,
# then for sequential, combinational, clock, macro and pad cells.
set power [sta::design_power [sta::cmd_scene]]
set total_mw [expr {1000.0 * [lindex $power 3]}]
set macro_mw [expr {1000.0 * [lindex $power 19]}]
set pad_mw [expr {1000.0 * [lindex $power 23]}]
puts [format "ir_%s_power_mw %.2f mW" $mode [expr {$total_mw - $pad_mw}]]
puts [format "ir_%s_macro_power_mw %.2f mW (typical SRAM Liberty)" $mode $macro_mw]
puts [format "ir_%s_pad_power_mw %.2f mW (left out of the grid)" $mode $pad_mw]

# Cell currents
# Every cell is given its total power from STA. Left to itself, psm found
# half the drop that these totals give, so it draws less than report_power
# shows (its own "Total power" line stays as it was either way). Pad cells
# get none, as in the sign-off IR check: psm would otherwise inject their
# current at the east and west pads, whose vdd pins touch the ring's pad links.
set scene [sta::cmd_scene]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set cell_power 0.0
    if {![$inst isPad]} {
        set cell_power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}

# Kit resistances for the grid
# set_layer_rc takes kOhm per micron and stores it times the layer width, and
# kOhm per cut for vias. Cell powers are fixed above, so the signal parasitics
# that it resets no longer matter.
set technology [[ord::get_db] getTech]
dict for {layer_name resistance} $kit_resistance {
    set layer [$technology findLayer $layer_name]
    if {[$layer getType] eq "CUT"} {
        if {$layer_name ne "Cont"} {
            set_layer_rc -via $layer_name -resistance [expr {$resistance / 1000.0}]
        }
    } elseif {[$layer getRoutingLevel] > 0} {
        set width [expr {[$layer getWidth] / double([$technology getDbUnitsPerMicron])}]
        set_layer_rc -layer $layer_name -resistance [expr {$resistance / $width / 1000.0}]
    }
}
puts [format "ir_resistance Metal1 %.3f ohm/sq, Via1 %.1f ohm (technology LEF)" \
    [[$technology findLayer Metal1] getResistance] [[$technology findLayer Via1] getResistance]]

# Pad feed points
# Each VDD and VSS pad is taken to feed the core ring at its own place: the
# point of the ring segment facing the pad, over the pad's width.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set misses 0
foreach {net master voltage} [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0.0] {
    set ring {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
                lappend ring $box
            }
        }
    }
    if {[llength $ring] == 0} {
        fail "no core ring on $net"
    }
    set ring_x0 [tcl::mathfunc::min {*}[lmap box $ring {$box xMin}]]
    set ring_y0 [tcl::mathfunc::min {*}[lmap box $ring {$box yMin}]]
    set ring_x1 [tcl::mathfunc::max {*}[lmap box $ring {$box xMax}]]
    set ring_y1 [tcl::mathfunc::max {*}[lmap box $ring {$box yMax}]]
    set ring_width [tcl::mathfunc::min {*}[lmap box $ring {expr {min([$box getDX], [$box getDY])}}]]

    set sources [file join $out_dir ${mode}_$net.sources.csv]
    set channel [open $sources w]
    set pads 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        incr pads
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        switch $side {
            west {set x [expr {$ring_x0 + $ring_width / 2}]}
            east {set x [expr {$ring_x1 - $ring_width / 2}]}
            south {set y [expr {$ring_y0 + $ring_width / 2}]}
            north {set y [expr {$ring_y1 - $ring_width / 2}]}
        }
        set size [expr {min([$box getDX], [$box getDY])}]
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$size / double($dbu)}] $voltage]
        puts [format "ir_source %s %s %s %.1f %.1f" $net [$inst getName] $side [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $channel
    if {$pads != 6} {
        fail "$net has $pads $master pads, the ring needs six"
    }

    # Drop at the cell pins
    set voltages [file join $out_dir ${mode}_$net.voltage.csv]
    file delete $voltages
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages \
        -error_file [file join $out_dir ${mode}_$net.errors.txt]
    if {![file exists $voltages]} {
        fail "analyze_power_grid wrote no voltages for $net"
    }
    set channel [open $voltages]
    gets $channel header
    if {[lindex [split $header ,] end] ne "Voltage"} {
        fail "cannot read $voltages"
    }
    set worst 0.0
    set pins 0
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict $value]} {
            fail "cannot read the line '$line' of $voltages"
        }
        set worst [expr {max($worst, abs($value - $voltage))}]
        incr pins
    }
    close $channel
    if {$pins == 0} {
        fail "no cell pins in $voltages"
    }
    set drop_pct [expr {100.0 * $worst / $supply}]
    set verdict ok
    if {$drop_pct > $limit_pct} {
        set verdict MISS
        incr misses
    }
    puts [format "ir_%s_%s_mv %.1f mV" $mode $net [expr {1000.0 * $worst}]]
    puts [format "ir_%s_%s_pct %.3f %% %s" $mode $net $drop_pct $verdict]
}

if {$misses > 0} {
    puts "ir check $mode: $misses misses"
    exit 1
}
puts "ir check $mode: pass"
