# test_mode and scan_en stay free here, so that the shift paths between flops
# get hold repair
set scan_free 1
source [file join [file dirname [info script]] func.sdc]

# Both are static in each mode and constant in it, so the flow only keeps
# their fan-out trees within the electrical limits.
set_false_path -from [get_ports {test_mode scan_en}]
