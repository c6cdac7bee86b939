# Flops clocked from the tck pad, found by walking the clock net through
# buffers and inverters (the TDO flop sees an inverted tck)
proc tap_flops {block} {
    set port [$block findBTerm tck]
    if {$port eq "NULL"} {
        error "no tck port"
    }
    set frontier {}
    foreach iterm [[$port getNet] getITerms] {
        set pad [$iterm getInst]
        if {[[$pad getMaster] isPad]} {
            lappend frontier [[$pad findITerm p2c] getNet]
        }
    }
    set flops [dict create]
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set flops [$inst getName] 1
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend frontier [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $flops
}

# Plain flops outside the TAP, each paired with its scan twin
proc scan_candidates {block} {
    set tap [tap_flops $block]
    set pairs {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_dfrbpq?_[12]$} $master] || [dict exists $tap [$inst getName]]} {
            continue
        }
        lappend pairs $inst [string map {sg13g2_df sg13g2_sdf} $master]
    }
    return $pairs
}
