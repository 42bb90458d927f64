source flow/common/libraries.tcl
source flow/srt_tile/corners.tcl
read_corner_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules

# Clock wires are estimated on M5 at 19 ohm/um, where the platform's value is 51 ohm/um.
set_wire_rc -clock -layer M5

# One tree from clk_core. The branches behind the clock gates of the event buffer and the operand
# register are balanced with the free flip-flops. The slew aim is set at the slow corner, so the
# typical corner's clock pins stay well under sign-off's 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
build_clock_tree $clock_buffers BUFx12f_ASAP7_75t_L 20 55
report_cts

# port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# Both corners are repaired. Hold keeps 12 ps in hand, because flat timing across the top reads
# hold inside the tile a few ps worse than the tile alone.
repair_design
repair_timing -setup -hold -hold_margin 12
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {slow fast} {
    puts "$corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -corner slow -format full_clock_expanded
report_checks -path_delay min -corner fast -format full_clock_expanded

source flow/common/save.tcl
