# deliberate test damage: one signal net loses its wires, and the router's report gains a marker
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(FAULT_BUILD)/final.def
set net [[ord::get_db_block] findNet in_valid]
odb::dbWire_destroy [$net getWire]
write_def $::env(FAULT_BUILD)/final.def
set report [open $::env(FAULT_BUILD)/final.drc.rpt a]
puts $report "violation type: Short"
close $report
