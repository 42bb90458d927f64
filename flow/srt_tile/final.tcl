source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
set_layout_rules

# the final database as routed, checked by the router's own rules
check_placement
drt::check_drc -output_file $::env(FLOW_OUTPUT).drc.rpt

source flow/common/save.tcl
