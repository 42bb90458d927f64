source flow/common/libraries.tcl
source flow/srt_tile/corners.tcl
read_corner_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layout_rules

# global route
global_route -congestion_report_file $::env(FLOW_OUTPUT).congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "global route $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# antennas
repair_antennas
check_antennas

# detailed route, with no signal above M6
detailed_route -top_routing_layer $::env(FLOW_TOP_LAYER) -output_drc $::env(FLOW_OUTPUT).drc.rpt
check_antennas -report_file $::env(FLOW_OUTPUT).antenna.rpt

# Plain fillers close every row. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# the router's patches are kept only in a database written before extraction
source flow/common/save.tcl

extract_by_rules $platform/rcx_patterns.rules
foreach corner {slow fast} {
    puts "extracted $corner: setup [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded
