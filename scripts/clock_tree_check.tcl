# Core clock insertion delay and skew from the clk pad, slow corner

set insertion_limit 3.5
set skew_limit 0.6

proc fail {message} {
    puts "clock tree check: FAIL $message"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    fail "no database (set DATABASE to an existing .odb)"
}
set root [file normalize [file join [file dirname [info script]] ..]]

source $root/flow/libraries.tcl
read_db $::env(DATABASE)
read_sdc $root/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Nominal arrivals
# The SDC's 5% OCV derates would widen the spread between the earliest and
# the latest sink by a tenth of the insertion delay, so they are taken out
# here. The timing runs carry them on top.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        fail "SPEF $::env(SPEF) does not exist"
    }
    read_spef $::env(SPEF)
    puts "parasitics spef $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics placement estimate"
}

# Sinks
# Flop and latch clock pins, and every macro pin that clk_core reaches,
# the BIST clock pins included (Liberty gives those no timing check).
set candidates [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input && lib_pin_name =~ *CLK"]]
set sinks {}
foreach pin $candidates {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} {
            lappend sinks $pin
            break
        }
    }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} {
    fail "no clk_core sinks found"
}

# Tree present
# Without a tree every sink hangs on the pad or on a clock gate output.
set buffered 0
foreach pin $sinks {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            incr buffered
        }
    }
}
puts "clock_sinks [llength $sinks] pins"
puts "clock_sinks_on_buffers $buffered pins"
if {$buffered == 0} {
    fail "no clock tree: none of the clk_core sinks is driven by a buffer or inverter"
}

# Arrivals of the rising clk edge
set latest -1e30
set earliest 1e30
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
}
set skew [expr {$latest - $earliest}]

set misses 0
proc figure {key value unit limit} {
    upvar misses misses
    set verdict ok
    if {$value > $limit} {
        set verdict MISS
        incr misses
    }
    puts [format "%s %.3f %s %s" $key $value $unit $verdict]
}
figure clock_insertion_ns $latest ns $insertion_limit
puts [format "clock_insertion_min_ns %.3f ns" $earliest]
figure clock_skew_ns $skew ns $skew_limit
puts "clock_latest_sink $latest_pin"
puts "clock_earliest_sink $earliest_pin"

if {$misses > 0} {
    puts "clock tree check: $misses misses"
    exit 1
}
puts "clock tree check: pass"
