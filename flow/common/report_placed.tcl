# placed figures at SS under report_sdc, written to report_file; nothing is saved
source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $report_sdc
set_layout_rules
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}

set figures [list \
    worst_slack_ps [worst_slack -max] \
    total_negative_slack_ps [total_negative_slack -max] \
    worst_hold_slack_ps [worst_slack -min] \
    cells $cells \
    slvt_cells $slvt \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# trial route for congestion
global_route -verbose -allow_congestion -congestion_report_file [file rootname $report_file].congestion.rpt

set report [open $report_file w]
dict for {name value} $figures {
    puts $report "$name $value"
}
close $report

# SLVT cells are capped at a quarter of each level
if {[dict get $figures slvt_pct] > 25.0} {
    error "SLVT cells are [dict get $figures slvt_pct]% of $cells, over 25%"
}
