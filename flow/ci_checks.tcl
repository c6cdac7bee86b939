source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_scan_stitch.odb
set block [ord::get_db_block]
set failures {}

# Constraints
# The markers let make pick out any STA warning raised while the SDC is read,
# such as an object that matches nothing.
puts "ci-flow: reading the SDC"
source $::env(FLOW_DIR)/timing_setup.tcl
puts "ci-flow: SDC read"

set setup_report $build/reports/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report

# Two endpoints are unconstrained by design. tx_clk is the port that carries the
# forwarded clock clk_tx, which has no data to time. The first stage of the rst_n
# synchronizer takes an asynchronous pin that is bounded by set_max_delay and has
# no input delay. Every other line of the report is a failure.
set expected {tx_clk {u_core.u_reset_control.rst_meta*/D}}
set findings {}
set report [open $setup_report]
foreach line [split [read $report] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
        continue
    }
    set known 0
    foreach pattern $expected {
        if {[string match $pattern $line]} {
            set known 1
        }
    }
    if {!$known} {
        lappend findings $line
    }
}
close $report
if {[llength $findings] > 0} {
    lappend failures "check_setup has findings: [join $findings {, }]"
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 14} {
    lappend failures "[llength $macros] macros, expected 14"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$other ne $inst && $width > 0 && $height > 0} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid on $net: $message"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins are not on a supply net"
}

# Verdict
foreach failure $failures {
    puts "ci-flow: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "ci-flow: pass"
