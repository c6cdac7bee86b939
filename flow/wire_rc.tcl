# Wire RC by corner
# The platform's wire RC is one nominal set. Sign-off extracts the slow corner
# with 12% more capacitance and the fast one with 12% less, resistance nominal.
# The extracted slow-corner load stood at 1.15 times the flow's global-route
# estimate (median of the 5,227 nets over 50 fF, 1.09 over all 47,092 signal
# nets), and the worst setup slack read -0.33 ns on the estimate against
# -0.67 ns extracted. So each session scales the platform's capacitances by
# its corner's factor, as sign-off does.
#
# The platform's layer resistances are fitted values, 4.9 times the kit's sheet
# resistance on Metal2 and 3.0 times on Metal3. On a routed database the
# global-route estimate put the clock sinks 0.13 to 0.70 ns (5th to 95th
# percentile) after the extraction, the most on the longest branches
# (clknet_1_1_0_clk_p2c_regs: 0.89 ns of wire delay against 0.55 ns). The
# SRAM leaves, placed early on that estimate, came out late: at sign-off
# coef_bank_2 was clocked at 3.51 ns and the lane 0 registers that take its
# read data at 3.17 ns. With the technology LEF's sheet resistance over the
# minimum width, and its 20 ohm a cut, the spread is 0.01 to 0.26 ns, so Metal2
# to Metal5 and their vias take the LEF's values. The placement estimate
# (set_wire_rc) keeps the platform's value.
# set_layer_rc also writes its values into the database's layers, so the
# kit's figures are read from the technology LEF itself. The extraction reads
# neither, and the SPEF comes out the same with either set.
#
# The platform's capacitance of Metal5 is half of what the extraction gives,
# and that of Metal4 15% short. On a routed database, a fit of the extracted
# slow-corner wire capacitance of 282 nets to their routed length on each
# layer gave 0.185, 0.201, 0.222 and 0.200 fF/um on
# Metal2 to Metal5, against 0.189, 0.209, 0.189 and 0.097 on the global-route
# estimate. Long nets run mostly on Metal5, so the estimate put the nets over
# 1 mm at 0.72 of their extracted load (median), and the worst setup slack
# read -0.40 ns there against -1.04 ns extracted. Metal4 and Metal5 therefore
# take the fitted values, here at the typical corner.
set fitted_capacitance {Metal4 1.986E-04 Metal5 1.787E-04}
proc kit_resistance {name} {
    set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
    set text [read $file]
    close $file
    if {![regexp "\nLAYER $name\n(.*?)\nEND $name\n" $text -> body]} {
        error "no layer $name in the technology LEF"
    }
    set body "\n$body"
    # set_layer_rc takes kohm per micron, or kohm a cut
    if {[regexp {\n\s*TYPE\s+CUT\s*;} $body]} {
        if {![regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            error "no cut resistance for $name in the technology LEF"
        }
        return [expr {$ohms / 1000.0}]
    }
    if {![regexp {\n\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $body -> per_square]
            || ![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        error "no sheet resistance or width for $name in the technology LEF"
    }
    return [expr {$per_square / $width / 1000.0}]
}

proc source_wire_rc {corner} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    set scaled 0
    set from_kit 0
    set fitted 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            error "setRC.tcl: unexpected line '$line'"
        }
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(Metal[45])\s} $line -> name]} {
            set line [regsub -- {-capacitance\s+\S+} $line "-capacitance [dict get $::fitted_capacitance $name]"]
            incr fitted
        }
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head capacitance tail]} {
            set line "$head[expr {$capacitance * $scale}]$tail"
            incr scaled
        }
        if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(Metal[2-5]|Via[1-4])\s} $line -> kind name]} {
            set line [regsub -- {-resistance\s+\S+} $line "-resistance [kit_resistance $name]"]
            incr from_kit
        }
        eval $line
    }
    if {$from_kit != 8} {
        error "setRC.tcl: $from_kit of the 8 layers Metal2 to Metal5 and Via1 to Via4 found"
    }
    if {$fitted != 2} {
        error "setRC.tcl: $fitted of the 2 layers Metal4 and Metal5 found"
    }
    if {$scaled == 0} {
        error "setRC.tcl: no capacitance found to scale"
    }
    puts "wire RC: $scaled capacitances of setRC.tcl scaled by $scale for the $corner corner,\
        Metal4 and Metal5 from the fit to the extraction, resistances of Metal2 to Metal5 and\
        Via1 to Via4 from the technology LEF"
}
