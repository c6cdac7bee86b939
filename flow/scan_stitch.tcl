source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/5_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chains 8

# Helpers
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc pin_point {iterm} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre [$iterm getInst]]
    }
    return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Clock port of a flop, through buffers, inverters, clock gates and the pad
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "[$inst getName]: clock passes $master [$cell getName]"
        }
    }
    error "[$inst getName]: clock net has no driver"
}

# Remove a net left without loads, together with a tie cell driving it
proc drop_if_unused {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
}

# Scan enable
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set enable_nets [[[$inst findITerm SCE] getNet] getName] 1
    }
}
if {[dict size $enable_nets] != 1} {
    error "expected one scan enable net on the clock gates, found [dict keys $enable_nets]"
}
set scan_enable [$block findNet [lindex [dict keys $enable_nets] 0]]

# Scan flops
# Each entry is {instance x y clock_port}. TAP flops stay plain, so the
# scan masters alone pick the chain members.
set flops {}
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port $inst]
    if {$port eq "tck"} {
        error "[$inst getName] is a scan flop on tck"
    }
    lappend flops [concat [list $inst] [centre $inst] [list $port]]
    if {[regexp {\.(rst_)?meta\$?} [$inst getName]]} {
        dict set first_stages $inst 1
    }
}
set flops [lsort -real -index 2 [lsort -real -index 1 $flops]]
puts "scan flops: [llength $flops], synchronizer first stages: [dict size $first_stages]"

# The sdfbbp of the SPI target comes from the RTL with SCE and SCD on tie
# cells, so every SCE is moved onto the scan enable here.
foreach entry $flops {
    set iterm [[lindex $entry 0] findITerm SCE]
    set net [$iterm getNet]
    if {$net ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
        if {$net ne "NULL"} {
            drop_if_unused $net
        }
    }
}

# Chain ends
# Floorplanning runs repair_tie_fanout, which renames the scan_out_tie cells,
# so a missing tie is found from the tx_data pad through the test_mode mux.
proc scan_out_net {block chain} {
    set tie [$block findInst u_core.u_test_control.scan_out_tie_$chain]
    if {$tie ne "NULL"} {
        return [[$tie findITerm L_LO] getNet]
    }
    foreach iterm [[[$block findBTerm "tx_data\[$chain\]"] getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} {
            set mux [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
        }
    }
    foreach pin {A0 A1} {
        set net [[$mux findITerm $pin] getNet]
        if {[[[[$net getFirstOutput] getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return $net
        }
    }
    error "no scan-out tie behind tx_data\[$chain\]"
}

set heads {}
set tails {}
set pad_heights {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set gate [$block findInst u_core.u_test_control.scan_in_gate_$chain]
    set head_net [[$gate findITerm X] getNet]
    lappend heads $head_net
    lappend tails [scan_out_net $block $chain]
    lappend pad_heights [list $chain [[[$block findBTerm "rx_data\[$chain\]"] getBBox] yMin]]
}
set band_chains [lmap item [lsort -integer -index 1 $pad_heights] {lindex $item 0}]

# Ordering helpers
proc path_length {path} {
    set total 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    }
    return $total
}

proc serpentine {flops strips from_east} {
    set flops [lsort -real -index 2 $flops]
    set count [llength $flops]
    set path {}
    set start 0
    for {set strip 0} {$strip < $strips} {incr strip} {
        set size [expr {$count / $strips + ($strip < $count % $strips)}]
        set part [lsort -real -index 1 [lrange $flops $start [expr {$start + $size - 1}]]]
        if {($strip % 2 == 1) != $from_east} {
            set part [lreverse $part]
        }
        lappend path {*}$part
        incr start $size
    }
    return $path
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

# 2-opt reversals and single-flop moves until neither shortens the path.
# The first and last entries are the neighbours of the run and stay put.
proc shorten {path} {
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 3} {incr i} {
            lassign [lindex $path $i] - ax ay
            lassign [lindex $path $i+1] - bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                lassign [lindex $path $j] - cx cy
                lassign [lindex $path $j+1] - dx dy
                if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
                        < $ab + abs($cx - $dx) + abs($cy - $dy) - 1e-6} {
                    set path [lreplace $path $i+1 $j {*}[lreverse [lrange $path $i+1 $j]]]
                    lassign [lindex $path $i+1] - bx by
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        for {set i 1} {$i < $count - 1} {incr i} {
            set flop [lindex $path $i]
            lassign $flop - x y
            lassign [lindex $path $i-1] - ax ay
            lassign [lindex $path $i+1] - bx by
            set saving [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by) - 1e-6}]
            set best -1
            for {set j 0} {$j < $count - 1} {incr j} {
                if {$j == $i - 1 || $j == $i} {
                    continue
                }
                lassign [lindex $path $j] - px py
                lassign [lindex $path $j+1] - qx qy
                set cost [expr {abs($px - $x) + abs($py - $y) + abs($qx - $x) + abs($qy - $y) - abs($px - $qx) - abs($py - $qy)}]
                if {$cost < $saving} {
                    set saving $cost
                    set best $j
                }
            }
            if {$best >= 0} {
                set path [lreplace $path $i $i]
                set path [linsert $path [expr {$best < $i ? $best + 1 : $best}] $flop]
                set improved 1
            }
        }
    }
    return $path
}

# Bands and order
# Each band takes an equal share of the flops by y, and the bands follow the
# scan-in pads upwards so that no two chains cross. Inside a band the flops
# are grouped by clock port, which keeps the lockups to one per change of
# domain. Every order of the groups is tried with serpentines of an odd number
# of strips, and each group is then shortened between its neighbours.
set orders [dict create]
set count [llength $flops]
set start 0
for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $band_chains $band]
    set size [expr {$count / $chains + ($band < $count % $chains)}]
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set gate_pin [[lindex $heads $chain] getFirstOutput]
    set head [concat [list NULL] [pin_point $gate_pin] [list {}]]
    set tail_load {}
    foreach iterm [[lindex $tails $chain] getITerms] {
        if {![$iterm isOutputSignal]} {
            set tail_load $iterm
        }
    }
    set tail [concat [list NULL] [pin_point $tail_load] [list {}]]

    set domains [dict create]
    foreach entry $members {
        dict lappend domains [lindex $entry 3] $entry
    }
    # Every chain ends on a clk_core flop. The scan-out mux feeds tx_data,
    # which the flow SDC times against clk_tx, and a clk_spi or clk_rx flop
    # there shows up as a false cross-clock violation of about 12 ns.
    set best_path {}
    foreach ports [permutations [dict keys $domains]] {
        if {[dict exists $domains clk] && [lindex $ports end] ne "clk"} {
            continue
        }
        set path [list $head]
        foreach port $ports {
            set ending [expr {$port eq [lindex $ports end] ? [list $tail] : {}}]
            set best_segment {}
            foreach strips {1 3 5 7 9 11} {
                foreach from_east {0 1} {
                    set segment [serpentine [dict get $domains $port] $strips $from_east]
                    set length [path_length [concat [lrange $path end end] $segment $ending]]
                    if {$best_segment eq "" || $length < $best_length} {
                        set best_segment $segment
                        set best_length $length
                    }
                }
            }
            lappend path {*}$best_segment
        }
        lappend path $tail
        if {$best_path eq "" || [path_length $path] < [path_length $best_path]} {
            set best_path $path
        }
    }

    set path $best_path
    set first 1
    while {$first < [llength $path] - 1} {
        set last $first
        while {$last + 1 < [llength $path] - 1 && [lindex $path $last+1 3] eq [lindex $path $first 3]} {
            incr last
        }
        set run [shorten [lrange $path $first-1 $last+1]]
        set path [lreplace $path $first $last {*}[lrange $run 1 end-1]]
        set first [expr {$last + 1}]
    }

    # A chain must not end on a synchronizer's first stage
    set end [expr {[llength $path] - 2}]
    if {[dict exists $first_stages [lindex $path $end 0]]
            && [lindex $path $end-1 3] eq [lindex $path $end 3]} {
        set path [lreplace $path $end-1 $end [lindex $path $end] [lindex $path $end-1]]
    }
    dict set orders $chain [lrange $path 1 end-1]
}

# Stitching
# SCD leaves its own Q loop for the previous element's Q. A lockup latch sits
# at every change of clock port, open while the clock of the flop before it is
# low, and is placed beside the flop after it for the legalizer.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]
set report [open $build/scan_chains.txt w]
puts $report "# generated by flow/scan_stitch.tcl"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [dict get $orders $chain]
    set previous_net [lindex $heads $chain]
    set previous_pin [$previous_net getFirstOutput]
    set previous_flop {}
    set lines {}
    set position 0
    set lockups 0
    set wire 0.0
    set ports {}
    foreach entry $order {
        lassign $entry inst - - port
        if {$previous_flop ne "" && $port ne [lindex $previous_flop 3]} {
            incr lockups
            set name scan_chain${chain}_lockup$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tiehi_master ${name}_tiehi]
            set high [odb::dbNet_create $block ${name}_reset_n]
            set latch_out [odb::dbNet_create $block ${name}_q]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm Q] connect $latch_out

            set box [$inst getBBox]
            $latch setOrient [$inst getOrient]
            $latch setLocation [$box xMax] [$box yMin]
            $latch setPlacementStatus PLACED
            $tie setOrient [$inst getOrient]
            $tie setLocation [expr {[$box xMax] + [$latch_master getWidth]}] [$box yMin]
            $tie setPlacementStatus PLACED

            lassign [pin_point $previous_pin] x0 y0
            lassign [pin_point [$latch findITerm D]] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            lassign [$latch getLocation] x y
            lappend lines [format "%d %d %s lockup %s %.2f %.2f" $chain $position $name \
                [lindex $previous_flop 3] [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr position
            set previous_net $latch_out
            set previous_pin [$latch findITerm Q]
        }

        set scan_in [$inst findITerm SCD]
        set loop [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect $previous_net
        if {$loop ne "NULL"} {
            drop_if_unused $loop
        }
        lassign [pin_point $previous_pin] x0 y0
        lassign [pin_point $scan_in] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]

        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
        }
        lassign [$inst getLocation] x y
        lappend lines [format "%d %d %s flop %s %.2f %.2f" $chain $position [$inst getName] \
            $port [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr position
        if {$port ni $ports} {
            lappend ports $port
        }
        set previous_net [$output getNet]
        set previous_pin $output
        set previous_flop $entry
    }

    # Scan out
    set tie_net [lindex $tails $chain]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        } else {
            $iterm disconnect
            $iterm connect $previous_net
            lassign [pin_point $previous_pin] x0 y0
            lassign [pin_point $iterm] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    odb::dbNet_destroy $tie_net

    set length [llength $order]
    lappend lengths $length
    puts $report "chain $chain in rx_data\[$chain\] out tx_data\[$chain\] length $length lockups $lockups"
    puts $report [join $lines \n]
    puts [format "chain %d: %d flops, %d lockups, domains %s, scan wire %.0f um" \
        $chain $length $lockups [join $ports ,] $wire]
    if {[dict exists $first_stages [lindex $order end 0]]} {
        error "chain $chain ends on the synchronizer first stage [[lindex $order end 0] getName]"
    }
}
close $report

# Checks
set unconnected 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || $net eq [[$inst findITerm Q] getNet]} {
        puts "unconnected SCD: [$inst getName]"
        incr unconnected
    }
}
if {$unconnected > 0} {
    error "$unconnected scan flops have no scan input"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "chain lengths differ by more than one: $lengths"
}

# Supplies of the lockup latches and their tie cells
global_connect

write_db $build/5_1_scan_stitch.odb
write_verilog $build/5_1_scan_stitch.v
