# Scan capture mode

# Hold scan_en low, because capture clocks the functional data pins.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
