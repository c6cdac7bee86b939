# Memory BIST at core speed, started over the TAP

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here full_speed.sdc]

# Test pins
# BIST runs with test_mode low and the functional clocks and resets in place.
set_case_analysis 0 [get_ports test_mode]

# BIST run
# The controller's active flag stays high for a whole March run. Holding it
# blocks every functional memory enable, so the macro checks left are those of
# the BIST ports, timed at core speed.
set_case_analysis 1 [get_pins -of_objects [get_nets u_core.bist_active] -filter "direction == output"]
