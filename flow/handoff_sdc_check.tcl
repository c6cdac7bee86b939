source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/10_final.odb

# Constraints as the timer holds them
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
