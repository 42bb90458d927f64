source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules

estimate_parasitics -placement
repair_design
repair_timing -setup

source flow/common/save.tcl
