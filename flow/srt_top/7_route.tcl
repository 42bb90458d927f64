source flow/srt_top/corners.tcl
source flow/common/libraries.tcl
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layout_rules
set_propagated_clock [all_clocks]
set_thread_count 4

# global route, then repair on its wires
global_route -congestion_report_file $::env(FLOW_OUTPUT).congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
  puts "global route $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -congestion_report_file $::env(FLOW_OUTPUT).congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
  puts "repaired $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# Decap cells and fillers close every row before detailed routing, so that the router keeps its
# wires clear of the decap cells' first-metal shapes. The spine is four fifths empty, and plain
# fillers of one or two sites alone came to 1.65 million cells.
set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# antennas
repair_antennas
check_antennas

# detailed route, signals on M2 to M7; M8 and M9 carry only the grid
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(FLOW_TOP_LAYER) -output_drc $::env(FLOW_OUTPUT).drc.rpt
check_antennas -report_file $::env(FLOW_OUTPUT).antenna.rpt

# the router's patches are kept only in a database written before extraction
source flow/common/save.tcl

set_extraction_rules_file $platform/rcx_patterns.rules
extract_for_timing
foreach corner $corners {
  puts "extracted $corner: setup [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $::env(FLOW_OUTPUT).timing.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -format end >> $::env(FLOW_OUTPUT).timing.rpt
report_checks -path_delay min -corner SS -group_path_count 20 -format end >> $::env(FLOW_OUTPUT).timing.rpt
report_checks -path_delay max -corner SS -format full_clock_expanded >> $::env(FLOW_OUTPUT).timing.rpt
source flow/srt_top/report_clock.tcl
