# Scan-enable transitions around each capture

set here [file dirname [info script]]
source [file join $here board.sdc]
source [file join $here tester.sdc]

# The scan enable is left free here. It falls after the last shift edge and
# rises after the capture pulse, and its input delay against clk_core times
# both edges to every scan flop and clock gate in all three domains.
