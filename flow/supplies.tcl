# Supply pins of every cell on their nets
# global_connect passes over dont_touch instances, so the SRAM pin buffers and
# the hold buffers that the stages after the grid add keep their VDD and VSS
# pins on no net (824 pins on a full build). Their dont_touch is lifted for
# the connection and set again after it, and any supply pin still on no net
# stops the stage.
proc connect_supplies {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    puts "supply pins on no net: [llength $open]"
    if {[llength $open] > 0} {
        error "supply pins on no net: [lrange $open 0 9]"
    }
}
