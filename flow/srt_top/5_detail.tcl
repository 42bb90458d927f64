source flow/common/libraries.tcl
read_libraries $::env(FLOW_CORNER)
read_liberty build/srt_tile/views/srt_tile_$::env(FLOW_CORNER).lib
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules
set_thread_count 4

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_OUTPUT).timing.rpt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $::env(FLOW_OUTPUT).timing.rpt

source flow/common/save.tcl
