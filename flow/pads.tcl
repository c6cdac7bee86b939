# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The pad instance behind a port
proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "port $port has no pad"
}

# Supply pads of one kind on one side, in name order
proc supply_pads {kind side} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind" && [string match *_${side}_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Side lists
# Entries are ports, or a supply kind that takes the next pad of that kind on
# the side. West and east run bottom to top, north and south left to right.
# rx_data[i] and tx_data[i] face each other, so scan chain i crosses the die
# in one band, and each forwarded clock sits in the middle of its bus.
set sides(west) {
    IOVss rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]
    Vss rx_clk rx_valid rx_sof Vdd
    rx_data[8] rx_data[9] rx_data[10] rx_data[11] rx_data[12] rx_data[13] rx_data[14] rx_data[15] IOVdd
}
set sides(east) {
    IOVss tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]
    Vss tx_clk tx_valid tx_sof Vdd
    tx_data[8] tx_data[9] tx_data[10] tx_data[11] tx_data[12] tx_data[13] tx_data[14] tx_data[15] IOVdd
}
set sides(north) {Vdd spi_sclk spi_csn spi_mosi spi_miso Vss IOVdd IOVss Vdd sts_irq sts_ready Vss}
set sides(south) {clk Vdd rst_n test_mode Vss IOVdd IOVss trst_n tck Vdd tms tdi tdo Vss}

# I/O rows
# The pads stand 140 um in from the die edge: 70 um bond pad and 70 um to the seal ring.
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

foreach side {north east south west} {
    set row IO_[string toupper $side]
    set pads {}
    foreach entry $sides($side) {
        if {[regexp {^(IO)?V(dd|ss)$} $entry]} {
            set free [supply_pads $entry $side]
            set index [llength [lsearch -all $sides($side) $entry]]
            if {[llength $free] != $index} {
                error "the $side side needs $index sg13g2_IOPad$entry, the netlist names [llength $free]"
            }
            set taken [llength [lsearch -all -glob $pads *_[string tolower $entry]_*]]
            lappend pads [lindex $free $taken]
        } else {
            lappend pads [port_pad $entry]
        }
    }
    place_pads -row $row $pads
}

# Corners, fillers, bond pads
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set io_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend io_pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $io_pads
remove_io_rows

# Every pad must have found a place
foreach inst [$block getInsts] {
    if {[$inst isPad] && ![$inst isPlaced]} {
        error "pad [$inst getName] is not placed"
    }
}
