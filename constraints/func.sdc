# Normal operation

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here full_speed.sdc]

# Test pins
# test_mode is strapped low on the board, which takes the scan enable, the scan
# muxes and the reset bypasses out of every path.
set_case_analysis 0 [get_ports test_mode]

# TAP idle
# With no JTAG session the TAP's clock-gate override stays at its reset value,
# so the gate enables are timed here without it. The jtag mode times that path.
set_case_analysis 0 [get_pins -of_objects [get_nets u_core.cg_override] -filter "direction == output"]
