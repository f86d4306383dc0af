# scan_en stays free here, so that the shift paths between flops get hold repair
set scan_free 1
source [file join [file dirname [info script]] func.sdc]

# scan_en is static in both modes and constant in each of them, so the flow
# only keeps its fan-out tree within the electrical limits
set_false_path -from [get_ports scan_en]
