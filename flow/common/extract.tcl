# Parasitics of a routed level, from its final DEF, by the kit's extraction rules and its layer and
# cut resistances: the extraction that sign-off's timing makes. The tile's timing views, the top's
# view and the hand-off read this file. The kit has one rule set, which serves every corner.
source flow/common/libraries.tcl
read_libraries -lef
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    read_lef $::env(FLOW_BLOCK_LEF)
}
read_def $::env(FLOW_INPUT)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
