# Parasitics of a routed level for hand-off. The kit has one set of extraction rules, which serves
# every corner, so each level gets one file.
source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
set_layout_rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
