source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/3_scan.odb

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs vertical and TopMetal2 horizontal, as the technology LEF
# orients them. The TopMetal1 straps stand at half the TopMetal2 pitch, and
# each stack down to Metal1 is held to five via columns, so it blocks no more
# signal tracks than a 4 um strap did. Most of the MBIST drop lies in the
# straps across the core, so TopMetal1 straps are 12 um and TopMetal2 straps
# 24 um wide. That takes no signal track and covers 63% of the core on each
# top metal, under the 70% of TM1.d and TM2.d.
define_pdn_grid -name core -voltage_domains CORE
# The two rings stand 5 um apart, the TM2.bR space beside lines wider than
# 5 um that run side by side for more than 50 um.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 12.0 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 24.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The stock grid never reaches the SRAMs: their VDD!, VDDARRAY! and VSS! pins
# run upright on Metal4, so horizontal Metal5 straps cross them and climb to
# the TopMetal1 straps above. The 12 um pitch puts several VDD straps over the
# short VDD! pins at the bottom edge.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
            RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pad links
# Every VDD and VSS pad gets its own link to the core ring, drawn here because
# pdngen's -connect_to_pads reaches only the west and east pads. VDD is the
# outer ring. Depths are counted outward from the pad's inner edge, in the
# pad LEF's terms (its inner edge is y = 180):
#   VDD pad  TopMetal2 vdd pin at depth 23.5 to 38.5, 7.5 to 72.5 along
#   any pad  TopMetal1 vss rail at depth 2 to 20, vdd rail at 22 to 40
# A VDD link is TopMetal2 onto that pin. A VSS link lands on the vss rail,
# because the VSS pad has no TopMetal2 pin on its inner side. On the west and
# east sides it crosses the TopMetal1 VDD ring on TopMetal2. On the north and
# south sides it passes under the TopMetal2 VDD ring on TopMetal1, and a
# TopMetal2 cover beyond that ring joins it to the pad's top layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {3 * $dbu}]
set minimum_width [expr {4 * $dbu}]

# Supply shapes outside the core
set core [$block getCoreArea]
foreach net {VDD VSS} {
    set outside($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} {
                    continue
                }
                set kind TopVia2
            } else {
                set kind [[$box getTechLayer] getName]
            }
            lappend outside($net) [list $kind [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc pad_side {inst} {
    set die [[ord::get_db_block] getDieArea]
    set box [$inst getBBox]
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# Inner and outer edge of a net's ring segment on one side
proc ring_edges {net side} {
    global outside
    set horizontal [expr {$side in {north south}}]
    set edges {}
    foreach shape $outside($net) {
        lassign $shape kind type x0 y0 x1 y1
        if {$type ne "RING" || ($x1 - $x0 > $y1 - $y0) != $horizontal} {
            continue
        }
        switch $side {
            west {lappend edges [list $x0 $x1 $x0]}
            east {lappend edges [list $x1 $x0 $x1]}
            south {lappend edges [list $y0 $y1 $y0]}
            north {lappend edges [list $y1 $y0 $y1]}
        }
    }
    set edges [lsort -integer -index 0 $edges]
    set segment [expr {$side in {west south} ? [lindex $edges 0] : [lindex $edges end]}]
    return [lrange $segment 1 2]
}

# Position across the side at a depth into the pad
proc pad_depth {inst side depth} {
    set box [$inst getBBox]
    set depth [expr {round($depth * [[ord::get_db_block] getDbUnitsPerMicron])}]
    switch $side {
        north {return [expr {[$box yMin] + $depth}]}
        south {return [expr {[$box yMax] - $depth}]}
        west {return [expr {[$box xMax] - $depth}]}
        east {return [expr {[$box xMin] + $depth}]}
    }
}

proc pad_along {inst side offset} {
    set box [$inst getBBox]
    set offset [expr {round($offset * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {($side in {north south} ? [$box xMin] : [$box yMin]) + $offset}]
}

proc side_box {side along0 along1 across0 across1} {
    set a0 [expr {min($along0, $along1)}]
    set a1 [expr {max($along0, $along1)}]
    set c0 [expr {min($across0, $across1)}]
    set c1 [expr {max($across0, $across1)}]
    if {$side in {north south}} {
        return [list $a0 $c0 $a1 $c1]
    }
    return [list $c0 $a0 $c1 $a1]
}

# Band across the side between two depths, over the whole side
proc side_band {side across0 across1} {
    return [side_box $side 0 2147483647 $across0 $across1]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Pieces of a box, split along the side, that keep a margin to the given shapes
proc clear_pieces {side box shapes kinds margin minimum} {
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$side in {north south}}]
    set low [expr {$horizontal ? $x0 : $y0}]
    set high [expr {$horizontal ? $x1 : $y1}]
    set blocked {}
    foreach shape $shapes {
        lassign $shape kind type sx0 sy0 sx1 sy1
        if {$kind ni $kinds || $sx0 - $margin >= $x1 || $sx1 + $margin <= $x0
            || $sy0 - $margin >= $y1 || $sy1 + $margin <= $y0} {
            continue
        }
        if {$horizontal} {
            lappend blocked [list [expr {$sx0 - $margin}] [expr {$sx1 + $margin}]]
        } else {
            lappend blocked [list [expr {$sy0 - $margin}] [expr {$sy1 + $margin}]]
        }
    }
    set spans {}
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span start end
        if {$start - $low >= $minimum} {
            lappend spans [list $low $start]
        }
        set low [expr {max($low, $end)}]
    }
    if {$high - $low >= $minimum} {
        lappend spans [list $low $high]
    }
    return [lmap span $spans {
        lassign $span start end
        expr {$horizontal ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end]}
    }]
}

# Straps of at most 25 um across each link piece
# The kit's Slt.c rules want a slit in any TopMetal1 or TopMetal2 wider than
# 30 um, so a link is drawn as straps instead. They stand 5 um apart, which
# TM2.bR asks beside lines over 5 um wide that run side by side for 50 um.
proc link_straps {side pieces} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set widest [expr {25 * $dbu}]
    set gap [expr {5 * $dbu}]
    set horizontal [expr {$side in {north south}}]
    set straps {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set low [expr {$horizontal ? $x0 : $y0}]
        set high [expr {$horizontal ? $x1 : $y1}]
        set count [expr {($high - $low + $gap + $widest + $gap - 1) / ($widest + $gap)}]
        set width [expr {($high - $low - ($count - 1) * $gap) / $count / 10 * 10}]
        for {set index 0} {$index < $count} {incr index} {
            set start [expr {$low + $index * ($width + $gap)}]
            set end [expr {$index == $count - 1 ? $high : $start + $width}]
            lappend straps [expr {$horizontal ? [list $start $y0 $end $y1] : [list $x0 $start $x1 $end]}]
        }
    }
    return $straps
}

# Straps kept clear of the net's own wider shapes on the same layer
# Where a link strap ends short of a grid stripe of its own net, the gap
# between them can break TM2.b (0.42 um at the west and east VDD links). A
# strap that comes closer to such a shape than the 5 um of TM2.bR, without
# overlapping it, is cut back to 5 um from it; a strap that overlaps it
# simply joins it.
proc keep_off_own {side straps shapes layer} {
    global minimum_width
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gap [expr {5 * $dbu}]
    set horizontal [expr {$side in {north south}}]
    set kept {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set low [expr {$horizontal ? $x0 : $y0}]
        set high [expr {$horizontal ? $x1 : $y1}]
        foreach shape $shapes {
            lassign $shape kind type sx0 sy0 sx1 sy1
            if {$kind ne $layer} {
                continue
            }
            if {$horizontal ? ($sy0 >= $y1 || $sy1 <= $y0) : ($sx0 >= $x1 || $sx1 <= $x0)} {
                continue
            }
            set slow [expr {$horizontal ? $sx0 : $sy0}]
            set shigh [expr {$horizontal ? $sx1 : $sy1}]
            if {$slow >= $high && $slow - $high < $gap} {
                set high [expr {$slow - $gap}]
            } elseif {$shigh <= $low && $low - $shigh < $gap} {
                set low [expr {$shigh + $gap}]
            }
        }
        if {$high - $low < $minimum_width} {
            continue
        }
        lappend kept [expr {$horizontal ? [list $low $y0 $high $y1] : [list $x0 $low $x1 $high]}]
    }
    return $kept
}

proc add_link {net layer box} {
    global outside
    lassign $box x0 y0 x1 y1
    set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
    odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    lappend outside($net) [list $layer STRIPE $x0 $y0 $x1 $y1]
}

# TopVia2 arrays over a box, clear of the net's own TopVia2 arrays
# Cut 0.9 um, space 1.06 um and enclosure 0.5 um are the technology LEF's.
proc add_link_vias {net side box} {
    global outside
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set cut 900
    set space 1060
    set enclosure 500
    foreach piece [clear_pieces $side $box $outside($net) TopVia2 $space [expr {$cut + 2 * $enclosure}]] {
        lassign $piece x0 y0 x1 y1
        set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
        set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
        if {$columns < 1 || $rows < 1} {
            continue
        }
        set name pad_link_via_${columns}x${rows}
        set via [$block findVia $name]
        if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $name]
            set params [$via getViaParams]
            $params setBottomLayer [$tech findLayer TopMetal1]
            $params setCutLayer [$tech findLayer TopVia2]
            $params setTopLayer [$tech findLayer TopMetal2]
            $params setXCutSize $cut
            $params setYCutSize $cut
            $params setXCutSpacing $space
            $params setYCutSpacing $space
            $params setXBottomEnclosure $enclosure
            $params setYBottomEnclosure $enclosure
            $params setXTopEnclosure $enclosure
            $params setYTopEnclosure $enclosure
            $params setNumCutRows $rows
            $params setNumCutCols $columns
            $via setViaParams $params
        }
        set x [expr {($x0 + $x1) / 20 * 10}]
        set y [expr {($y0 + $y1) / 20 * 10}]
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $wire $via $x $y STRIPE
        set half_width [expr {($columns * ($cut + $space) - $space) / 2 + $enclosure}]
        set half_height [expr {($rows * ($cut + $space) - $space) / 2 + $enclosure}]
        lappend outside($net) [list TopVia2 STRIPE [expr {$x - $half_width}] [expr {$y - $half_height}] \
            [expr {$x + $half_width}] [expr {$y + $half_height}]]
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        continue
    }
    set side [pad_side $inst]
    set upright [expr {$side in {north south}}]
    lassign [ring_edges VDD $side] vdd_inner vdd_outer
    lassign [ring_edges VSS $side] vss_inner vss_outer

    # Ring segments of the neighbouring sides, which a link near a corner must clear
    set corners {}
    foreach net {VDD VSS} {
        foreach shape $outside($net) {
            lassign $shape kind type x0 y0 x1 y1
            if {$type eq "RING" && ($x1 - $x0 > $y1 - $y0) != $upright} {
                lappend corners $shape
            }
        }
    }

    if {$master eq "sg13g2_IOPadVdd"} {
        set link [side_box $side [pad_along $inst $side 7.5] [pad_along $inst $side 72.5] \
            $vdd_inner [pad_depth $inst $side 38.5]]
        foreach piece [keep_off_own $side [link_straps $side [clear_pieces $side $link [concat $outside(VSS) $corners] TopMetal2 $clearance $minimum_width]] $outside(VDD) TopMetal2] {
            add_link VDD TopMetal2 $piece
            if {!$upright} {
                add_link_vias VDD $side [overlap $piece [side_band $side $vdd_inner $vdd_outer]]
            }
        }
        continue
    }

    set rail_near [pad_depth $inst $side 2.0]
    set rail_far [pad_depth $inst $side 20.0]
    set link [side_box $side [pad_along $inst $side 0.0] [pad_along $inst $side 80.0] $vss_inner $rail_far]
    if {$upright} {
        set cover_near [expr {$side eq "north" ? $vdd_outer + $clearance : $vdd_outer - $clearance}]
        # The TopMetal1 straps keep off the VSS stripes as the TopMetal2 ones do.
        # A south strap can otherwise end 1.63 um from one and break TM1.b.
        foreach piece [keep_off_own $side [link_straps $side [clear_pieces $side $link [concat $outside(VDD) $corners] TopMetal1 $clearance $minimum_width]] $outside(VSS) TopMetal1] {
            add_link VSS TopMetal1 $piece
            add_link_vias VSS $side [overlap $piece [side_band $side $vss_inner $vss_outer]]
            set cover [overlap $piece [side_band $side $cover_near $rail_far]]
            add_link VSS TopMetal2 $cover
            add_link_vias VSS $side $cover
        }
    } else {
        foreach piece [keep_off_own $side [link_straps $side [clear_pieces $side $link [concat $outside(VDD) $corners] TopMetal2 $clearance $minimum_width]] $outside(VSS) TopMetal2] {
            add_link VSS TopMetal2 $piece
            add_link_vias VSS $side [overlap $piece [side_band $side $vss_inner $vss_outer]]
            add_link_vias VSS $side [overlap $piece [side_band $side $rail_near $rail_far]]
        }
    }
}

global_connect

write_db $build/4_pdn.odb
