source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules

detailed_placement
check_placement

source flow/common/save.tcl
