source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_flops.tcl
set build $::env(BUILD_DIR)
read_db $build/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Tie cells
# Synthesis leaves a single tie cell per constant, so one tiehi holds the
# RESET_B of every flop without a reset and the SRAMs' mask pins, with tens of
# ns of slew. Each load gets its own, before the area is counted.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Sizes in microns
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Owners of the mapped logic
# ABC names its gates _N_, with no trace of their module. Each such gate is
# given to the first named cell (flop or macro) that its output cone reaches,
# walking back from the named cells' inputs, so that a unit's area includes
# the logic in front of its registers.
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {[string first . [$inst getName]] >= 0} {
        dict set owner [$inst getName] [$inst getName]
        lappend frontier $inst
    }
}
set visited [dict create]
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set name [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![dict exists $owner [[$driver getInst] getName]]} {
                dict set owner [[$driver getInst] getName] $name
                lappend next [$driver getInst]
            }
        }
    }
    set frontier $next
}

# Standard-cell area of the instances whose owners match any pattern
proc logic_area {patterns} {
    global owner
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $owner $name]} {
            set name [dict get $owner $name]
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set area [expr {$area + [master_area $master]}]
                break
            }
        }
    }
    return $area
}

# Area to place
# The scan flops replace the plain ones before placement, so their extra area
# is counted here and the 54% holds when placement starts.
set halo 20.0
set utilization 0.54
set cell_area [logic_area *]
set scan_growth 0.0
foreach {inst twin} [scan_candidates $block] {
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
    }
}
set placed_area [expr {$cell_area + $scan_growth}]

# Macro sizes
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] state_width state_height
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] creep_width creep_height
lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] buffer_width buffer_height

# Core side
# The macro stack fills the core from edge to edge, so the outer halos of the
# top and bottom bank rows lie outside the core and do not count.
set outside [expr {4 * ($bank_width + 2 * $halo) * $halo}]
set macro_area [expr {$macro_area - $outside}]
set side [expr {sqrt($macro_area + $placed_area / $utilization)}]

# Die limit
# The outline is fixed at 2,600 um, the die of RTL freeze (specification, Die and
# pad ring). A netlist that has grown since then gets a core of the largest
# side that fits that die, on both the row and the site grid, rather than a
# larger die. Between the core and the pads lie the 25.5 um core ring and the
# supply links; 55 um of room there (60 um before) lets the core of the netlist
# with the collars' own registers keep its 54% inside the 2,600 um die, where
# 60 um held it at 56.1%.
set pad_depth 180.0
set io_offset 140.0
set core_to_pads 55.0
set row_height 3.78
set die_limit 2600.0
set side_limit [expr {floor(($die_limit - 2 * ($core_to_pads + $pad_depth + $io_offset)) / $row_height) * $row_height}]
set side_limit [expr {min($side_limit, floor($side_limit / 0.48) * 0.48)}]
if {$side > $side_limit} {
    puts [format "core side %.1f um from the 54%% rule exceeds the %.0f um die; held at %.2f um" $side $die_limit $side_limit]
    set side $side_limit
}
if {$side < 2 * ($bank_width + 2 * $halo)} {
    error "the 54% core ([format %.0f $side] um) is narrower than a row of two banks"
}

# Channel widths
# The height that the macros and the 40 um gaps leave goes to the three
# channels in proportion to the logic each one carries. The lanes, their
# command channels and the bank collars split evenly between the two lane
# channels. Whatever a channel cannot hold spills into the logic columns at
# its ends, which continue its rows.
set fixed_height [expr {5 * $bank_height + $buffer_height + $state_height + 6 * $halo}]
set lane_logic [expr {[logic_area {u_core.g_lane* u_core.u_command_* u_core.u_coef_bank_*}] / 2}]
set hyst_logic [logic_area {u_core.u_hyst* u_core.u_creep*}]
set rows_free [expr {int(($side - $fixed_height - 6 * $halo) / $row_height)}]
if {$rows_free < 3 * 8} {
    error "the 54% core leaves [expr {$rows_free * $row_height}] um for three channels"
}
set total_logic [expr {2 * $lane_logic + $hyst_logic}]
set bank_row [expr {2 * $bank_width + 4 * $halo}]
set hyst_row [expr {$bank_width + $creep_width + 4 * $halo}]
foreach {channel area width} [list north $lane_logic $bank_row south $lane_logic $bank_row hyst $hyst_logic $hyst_row] {
    set rows($channel) [expr {max(8, int($rows_free * $area / $total_logic))}]
}
set rows(hyst) [expr {$rows_free - $rows(north) - $rows(south)}]
foreach {channel area width} [list north $lane_logic $bank_row south $lane_logic $bank_row hyst $hyst_logic $hyst_row] {
    set channel_width($channel) [expr {2 * $halo + $rows($channel) * $row_height}]
    set local [expr {100 * $area / ($width * $rows($channel) * $row_height)}]
    puts [format "channel %-5s logic %9.0f um2, %3d rows, %6.1f um between macros, %5.1f%% if held alone" \
        $channel $area $rows($channel) $channel_width($channel) $local]
}
set stack_height [expr {$fixed_height + $channel_width(north) + $channel_width(south) + $channel_width(hyst)}]

# Die and core
# Between the core and the pads lie the 25.5 um core ring and room for its
# connections to the supply pads.
set core_width [expr {ceil($side / 0.48) * 0.48}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set die_side [expr {$core_width + 2 * ($core_to_pads + $pad_depth + $io_offset)}]

# The link sides carry 23 pads of 80 um, with a filler of at least 2 um
# between neighbours because some supply pads break the rules where they abut.
set pad_limited_side [expr {23 * 80.0 + 24 * 2.0 + 2 * ($pad_depth + $io_offset)}]
set die_side [expr {ceil(max($die_side, $pad_limited_side) / 10.0) * 10.0}]
if {$die_side > $die_limit} {
    error "die side $die_side um exceeds the $die_limit um outline"
}
set core_lx [expr {round(($die_side - $core_width) / 2 / 0.48) * 0.48}]
set core_ly [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site CoreSite

set free_area [expr {$core_width * $core_height - $macro_area}]
set report [open $build/reports/floorplan.txt w]
foreach {label value} [list \
    "cell area after scan (um2)" [format %.0f $placed_area] \
    "scan flop growth (um2)" [format %.0f $scan_growth] \
    "macro and halo area in the core (um2)" [format %.0f $macro_area] \
    "core side from the 54% rule (um)" [format %.1f $side] \
    "macro stack height (um)" [format %.1f $stack_height] \
    "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "die (um)" [format "%.0f x %.0f" $die_side $die_side] \
    "starting utilization (%)" [format %.1f [expr {100 * $placed_area / $free_area}]] \
    "lane channel north (um)" [format %.1f $channel_width(north)] \
    "lane channel south (um)" [format %.1f $channel_width(south)] \
    "hysteresis channel (um)" [format %.1f $channel_width(hyst)]] {
    puts $report [format "%-40s %s" $label $value]
    puts [format "%-40s %s" $label $value]
}
close $report

source $::env(FLOW_DIR)/pads.tcl
source $::env(FLOW_DIR)/macros.tcl

# Rows and tracks
# The tracks sit on the cells' own grid (0.48 across, 0.42 up, from zero as
# the technology LEF gives them) on every signal layer, not on the platform's
# default pitches. The pin centres of the cells lie on that grid. Tracks half a
# pitch off it left every pin access off track, and the first detailed route
# still had 23,565 Metal2 spacing markers after two passes.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $build/2_floorplan.odb
