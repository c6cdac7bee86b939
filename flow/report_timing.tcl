source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/6_detail_place.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Sign-off margins
# 5% OCV on cell and net delays, and setup uncertainty at 3% of each period
# with 50 ps for hold, whatever the SDC says.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# clk_tx reads a period of 0 before its source is traced, so it keeps the
# SDC's own 0.5 ns.
foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {$period > 0} {
        set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
    }
    set_clock_uncertainty -hold 0.05 $clock
}
estimate_parasitics -placement

set report $build/reports/timing_placed.txt
set out [open $report w]
puts $out "placed design, slow corner (1.08 V, 125 C), placement parasitics"
puts $out ""
puts $out "worst slack per clock (setup)"
puts $out [format "%-10s %9s %10s %12s" clock period_ns wns_ns tns_ns]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max]
    if {$worst eq ""} {
        puts $out [format "%-10s %9.3f %10s %12s" $name [get_property $clock period] - -]
        continue
    }
    # A path end is freed by the next search, so its slack is read first
    set worst [get_property $worst slack]
    set total 0.0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $out [format "%-10s %9.3f %10.3f %12.3f" $name [get_property $clock period] $worst $total]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 1 >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
