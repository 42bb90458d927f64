source flow/common/libraries.tcl
read_libraries
read_liberty build/srt_tile/views/srt_tile_SS.lib
read_db $::env(FLOW_INPUT)
set_layout_rules
set_thread_count 4

# the final database as routed, checked by the router's own rules
check_placement
drt::check_drc -output_file $::env(FLOW_OUTPUT).drc.rpt
write_verilog $::env(FLOW_OUTPUT).v

source flow/common/save.tcl
