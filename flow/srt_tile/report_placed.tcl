set report_sdc constraints/srt_tile_func.sdc
set report_file $::env(FLOW_OUTPUT).txt
source flow/common/report_placed.tcl
