# Scan capture at the tester rate, one functional clock pulsed per capture

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here tester.sdc]

# Scan enable
# rx_valid is the scan enable in test mode, held low through the capture pulse.
set_case_analysis 0 [get_ports rx_valid]
