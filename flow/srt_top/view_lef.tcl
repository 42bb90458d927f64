source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
