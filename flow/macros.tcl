# Place one SRAM by its wrapper instance, lower-left corner at x y
# Every pin of these macros lies on the bottom edge, so R0 faces the pins
# south and MX faces them north. The pin centres sit half a Metal2 pitch off
# the macro's origin (A_ADDR[0] at 388.57 um), so x snaps to 0.24 um past a
# multiple of the pitch, which puts every pin on a track.
proc place_sram {wrapper x y orient} {
    global halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {[string match *.${wrapper}.u_macro [$inst getName]] && [[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $wrapper, found [llength $found]"
    }
    set inst [lindex $found 0]
    set x [expr {round(($x - 0.24) / 0.48) * 0.48 + 0.24}]
    set y [expr {round($y / 0.42) * 0.42}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set keep_out [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $keep_out $keep_out $keep_out $keep_out
    puts [format "%-16s %-34s %9.2f %9.2f %s" $wrapper [[$inst getMaster] getName] $x $y $orient]
}

# Routing corridor
# Every pair of macros stands apart by a corridor beyond the halos, so that
# the nets between the channels and the middle band (command bundles, lane
# results, BIST buses, clock branches, about 500 in all) can cross each row of
# macros near the centre. Without it, global routing forced them straight over
# the hysteresis states, where Metal2 and Metal4 have no tracks.
set corridor 60.0
set center_x [expr {($core_lx + $core_ux) / 2}]
set bank_left [expr {$center_x - $halo - $corridor / 2 - $bank_width}]
set bank_right [expr {$center_x + $halo + $corridor / 2}]

# North bank group
# Banks 0 and 1 face banks 2 and 3 across lane channel N.
set top [expr {$core_uy - ($core_height - $stack_height) / 2}]
set y [expr {$top - $bank_height}]
place_sram u_coef_bank_0 $bank_left $y R0
place_sram u_coef_bank_1 $bank_right $y R0
set y [expr {$y - $channel_width(north) - $bank_height}]
place_sram u_coef_bank_2 $bank_left $y MX
place_sram u_coef_bank_3 $bank_right $y MX

# Buffer strip
# The receive buffer stands by the link-in pads and the output buffer by the
# link-out pads, pins south to the logic columns beside the hysteresis group.
set y [expr {$y - 2 * $halo - $buffer_height}]
place_sram u_rx_buffer [expr {$core_lx + $halo}] $y R0
place_sram u_out_buffer [expr {$core_ux - $halo - $buffer_width}] $y R0

# Hysteresis and creep group
set y [expr {$y - 2 * $halo - $state_height}]
set left [expr {$center_x - $corridor / 2 - $state_width - $halo}]
place_sram u_hyst_state_0 $left $y R0
place_sram u_hyst_state_1 [expr {$center_x + $halo + $corridor / 2}] $y R0
set channel_edge [expr {$y - $channel_width(hyst)}]
set left [expr {$center_x - ($bank_width + 2 * $halo + $corridor + $creep_width) / 2}]
place_sram u_hyst_weights $left [expr {$channel_edge - $bank_height}] MX
place_sram u_creep_memory [expr {$left + $bank_width + 2 * $halo + $corridor}] [expr {$channel_edge - $creep_height}] MX

# South bank group
set y [expr {$channel_edge - $bank_height - 2 * $halo - $bank_height}]
place_sram u_coef_bank_4 $bank_left $y R0
place_sram u_coef_bank_5 $bank_right $y R0
set y [expr {$y - $channel_width(south) - $bank_height}]
place_sram u_coef_bank_6 $bank_left $y MX
place_sram u_coef_bank_7 $bank_right $y MX
