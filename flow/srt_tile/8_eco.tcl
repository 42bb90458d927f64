source flow/common/libraries.tcl
source flow/srt_tile/corners.tcl
read_corner_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layout_rules

# The routed database passes unchanged unless extracted timing misses at either corner. The copy
# is written ahead of extraction, which keeps none of the router's patches.
source flow/common/save.tcl
extract_by_rules $platform/rcx_patterns.rules
set worst {}
foreach corner {slow fast} {
    lappend worst [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
}
puts "routed: setup and hold at slow and fast $worst"

if {[tcl::mathfunc::min {*}$worst] < 0} {
    remove_fillers
    repair_routed 5
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement
    source flow/common/save.tcl
    extract_by_rules $platform/rcx_patterns.rules
    foreach corner {slow fast} {
        puts "after repair $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
    }
} else {
    puts "routed: no repair needed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
