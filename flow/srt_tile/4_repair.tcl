source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules

# every switching port meets a buffer, which sign-off asks of a block
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design
repair_timing -setup

source flow/common/save.tcl
