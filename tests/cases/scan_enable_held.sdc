# Fault for the scan_en timing check: the shift mode with scan_en held high by case analysis, as release 1.4 had it,
# so that no path from the port is timed
source [file join [file dirname [file normalize [info script]]] .. .. constraints shift.sdc]
set_case_analysis 1 [get_ports scan_en]
