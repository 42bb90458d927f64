source flow/srt_top/corners.tcl
source flow/common/libraries.tcl
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layout_rules
set_propagated_clock [all_clocks]
set_thread_count 4
set_extraction_rules_file $platform/rcx_patterns.rules

# The routed database passes unchanged unless extracted timing misses at either corner, a limit is
# broken, or hold is under the 5 ps margin that routing repairs to on global-route wires. Detailed
# routing took 1.5 ps of that margin on scan shift paths in the merge tree (top-r4), so the repair
# here aims for 6 ps on extracted wires, 1 ps over the margin.
# The copy is written ahead of extraction, which keeps none of the router's patches.
set hold_margin 6
source flow/common/save.tcl
extract_for_timing
set setup {}
set hold {}
foreach corner $corners {
  lappend setup [worst_slack -max -corner $corner]
  lappend hold [worst_slack -min -corner $corner]
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "routed: setup at SS and FF $setup, hold $hold, $limits limits broken"

if {[tcl::mathfunc::min {*}$setup] < 0 || [tcl::mathfunc::min {*}$hold] < $hold_margin - 1 || $limits > 0} {
  # New cells need room in the rows. Signals are routed from M2 up, so the decap cells' first
  # metal meets no wire when the rows are filled again; the final stage's rule check shows it.
  remove_fillers
  repair_routed $hold_margin
  set fill_cells {}
  foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  source flow/common/save.tcl
  extract_for_timing
  foreach corner $corners {
    puts "after repair $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
  }
} else {
  puts "routed: no repair needed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
