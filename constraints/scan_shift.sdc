# Scan shift at the tester rate

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here tester.sdc]

# Scan enable
# rx_valid is the scan enable in test mode, held high for the whole shift.
set_case_analysis 1 [get_ports rx_valid]
