# Clock gate clones
# Each unit's clock gate drove its whole unit (up to 974 registers over the
# die), so the tree builder put the gate at its first level and hung a deep
# tree below it, which came out 1.2 ns late against the free registers. We
# split every gate into clones of at most gate_loads registers, each placed
# at its own cluster, so a gated register sits one cell below a leaf of the
# main tree, as a free register sits one wire below it. A clone with five
# registers over 60 um drove 35 to 40 fF and their clock slew reached 151 to
# 168 ps at the typical corner (limit 150 ps), so a clone takes at most four
# registers within 45 um.
set gate_loads 4
set gate_span [expr {45 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set block [ord::get_db_block]

source $::env(FLOW_DIR)/clock_procs.tcl

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set clone_count 0
foreach gate $gates {
    set name [$gate getName]
    set master [$gate getMaster]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [split_sinks $sinks $gate_loads $gate_span]

    # The first group stays on the original cell and net
    set index 0
    foreach group $groups {
        set xs {}
        set ys {}
        foreach sink $group {
            lappend xs [lindex $sink 1]
            lappend ys [lindex $sink 2]
        }
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block $master ${name}_clone_$index]
            set net [odb::dbNet_create $block ${name}_gclk_$index]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        incr index
    }
    puts [format "%s: %d registers, %d clones" $name [llength $sinks] [llength $groups]]
}
puts "clock gate clones added: $clone_count"
