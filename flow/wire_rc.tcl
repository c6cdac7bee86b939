# Wire RC by corner
# The platform's wire RC is one nominal set. Sign-off extracts the slow corner
# with 12% more capacitance and the fast one with 12% less, resistance nominal.
# On the closing database of round six (runJ) the extracted slow-corner load
# stood at 1.15 times the flow's global-route estimate (median of the 5,227
# nets over 50 fF, 1.09 over all 47,092 signal nets), and the worst setup
# slack read -0.33 ns on the estimate against -0.67 ns extracted. So each
# session scales the platform's capacitances by its corner's factor, as
# sign-off does, and keeps the resistances.
proc source_wire_rc {corner} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    set scaled 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            error "setRC.tcl: unexpected line '$line'"
        }
        if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head capacitance tail]} {
            set line "$head[expr {$capacitance * $scale}]$tail"
            incr scaled
        }
        eval $line
    }
    if {$scaled == 0} {
        error "setRC.tcl: no capacitance found to scale"
    }
    puts "wire RC: $scaled capacitances of setRC.tcl scaled by $scale for the $corner corner"
}
