source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_verilog $build/1_1_yosys.v
link_design $::env(DESIGN_TOP)

# ABC buffers
# The pads are marked first: an input pad has a one-pin function and would
# otherwise count as a buffer. No clock tree exists yet, so a bare
# remove_buffers is safe here and nowhere later.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_buffers
unset_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]

# Cell count
set block [ord::get_db_block]
set counts [dict create]
set logic_cells 0
set logic_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore]} {
        dict incr counts $name
        continue
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_tie* $name]} {
        continue
    }
    dict incr counts $name
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^sg13g2_s?df} $name]} {
        incr flops
    }
}
set report [open $build/reports/synth_cells.txt w]
puts $report [format "%-36s %8d" "cells without buffers and ties" $logic_cells]
puts $report [format "%-36s %8d" "flip-flops" $flops]
puts $report [format "%-36s %11.1f um2" "their area" $logic_area]
puts $report ""
foreach name [lsort [dict keys $counts]] {
    puts $report [format "%-36s %8d" $name [dict get $counts $name]]
}
close $report
puts "cells without buffers and ties: $logic_cells, flops $flops, area [format %.0f $logic_area] um2"

write_verilog $build/1_synth.v
write_db $build/1_synth.odb
