# TAP session with the core at full speed

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here full_speed.sdc]

# Test pins
# JTAG runs with test_mode low, so the core keeps its functional paths and the
# TAP's override of the clock gates is live.
set_case_analysis 0 [get_ports test_mode]
