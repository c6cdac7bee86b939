source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_flops.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
# The clock gates already take the scan enable on SCE, so the flops join the
# same net.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
            dict incr enable_nets [$net getName]
        }
    }
}
if {[dict size $enable_nets] > 1} {
    error "clock gates disagree on the scan enable: [dict keys $enable_nets]"
}
set scan_enable NULL
if {[dict size $enable_nets] == 1} {
    set scan_enable [$block findNet [lindex [dict keys $enable_nets] 0]]
    puts "scan enable net [$scan_enable getName]"
} else {
    puts "WARNING: no clock gate names the scan enable, SCE stays open"
}

# Swap every plain flop outside the TAP for its scan twin
# dbInst swapMaster needs identical pins, so each flop is rebuilt under its
# own name with the same connections.
set replaced 0
set tap_flops [dict size [tap_flops $block]]
foreach {inst twin} [scan_candidates $block] {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    if {$scan_enable ne "NULL"} {
        [$scan findITerm SCE] connect $scan_enable
    }
    # Each scan input loops back from its own output until the chains are
    # stitched after global placement. An open SCD would be an unconstrained
    # endpoint, and a loop holds the flop in shift, which is harmless.
    foreach output {Q Q_N} {
        set iterm [$scan findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            [$scan findITerm SCD] connect $net
            break
        }
    }
    incr replaced
}
puts "scan flops: $replaced replaced, $tap_flops TAP flops left plain"

# Nothing plain may remain outside the TAP
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain != $tap_flops} {
    error "$plain plain flops remain, expected the $tap_flops of the TAP"
}

write_db $build/3_scan.odb
