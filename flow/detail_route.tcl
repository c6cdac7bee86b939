source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/8_global_route.odb
source $::env(FLOW_DIR)/timing_setup.tcl

# Filler cells
# Decap cells stay out: placed after routing they break spacing to wires, and
# the grid needs none for the drop target.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

write_db $build/9_detail_route.odb
