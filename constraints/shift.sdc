# Scan shift mode

# Hold scan_en high, because shift clocks the scan data pins and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
