# MODE
# Functional mode: scan shift is off. The flow constraints below hold
# test_mode low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flow.sdc]
