read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/wire_rc.tcl
source_wire_rc slow
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The clock gate and the pads are instantiated, never chosen by the resizer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
