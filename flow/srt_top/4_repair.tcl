source flow/common/libraries.tcl
read_libraries $::env(FLOW_CORNER)
read_liberty build/srt_tile/views/srt_tile_$::env(FLOW_CORNER).lib
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules
set_thread_count 4

# Inputs that meet logic before any register get a buffer at the pin, as every port that
# switches must. Repair would take a lone buffer out again, so it is held.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name port_buffer_$name -net_name port_$name]
    set_dont_touch [get_full_name $buffer]
    incr buffered
  }
}
puts "port buffers: $buffered inputs"

estimate_parasitics -placement
repair_design
repair_timing -setup

# Repair takes SLVT cells freely, and the spine's repeaters made them 29% of the cells against a
# cap of 25%. Every SLVT cell whose output has more than 80 ps of slack goes back to its LVT
# twin, which is slower by far less than that, and repair then mends what the swaps cost.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master_name]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  set lvt_master [[ord::get_db] findMaster [string range $master_name 0 end-2]L]
  if {$slack > 80.0 && $lvt_master ne "NULL"} {
    $inst swapMaster $lvt_master
    incr swapped
  }
}
puts "threshold swap: $swapped cells from SLVT to LVT"
repair_timing -setup

report_worst_slack -max
report_tns -max

source flow/common/save.tcl
