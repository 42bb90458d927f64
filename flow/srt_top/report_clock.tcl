# clk_core arrival at each corner, midway between early and late: the registers under each tap,
# and each tile's registers (its pin plus the insertion delay of its view) against the spine
# registers at that tile's pins; written to FLOW_OUTPUT.clock.rpt
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# the tile's own clock insertion, from its view's max_clock_tree_path table at the pin's slew
proc tile_insertion {corner slew} {
  set handle [open build/srt_tile/views/srt_tile_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "the tile's $corner view gives no insertion delay"
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> slews]} {
    error "the tile's $corner view has no template $template"
  }
  set slews [split $slews ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set low [lindex $slews [expr {$i - 1}]]
  set high [lindex $slews $i]
  set share [expr {double($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks below each tap, found by walking the tree through its buffers and inverters
set block [ord::get_db_block]
set tap_sinks [dict create]
for {set column 0} {$column < 4} {incr column} {
  set frontier [list [$block findNet clock_tap_${column}_output]]
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  dict set tap_sinks $column $found
}

set report [open $::env(FLOW_OUTPUT).clock.rpt w]
puts $report [format "%-6s %-12s %7s %9s %9s %9s" corner tap sinks mean_ps min_ps max_ps]
foreach corner $corners {
  set all {}
  dict for {column names} $tap_sinks {
    set times {}
    foreach name $names {
      if {[string match *u_tile/clk_core $name]} {
        continue
      }
      lappend times [rise_arrival [get_pins $name] $corner]
    }
    lappend all {*}$times
    puts $report [format "%-6s %-12s %7d %9.1f %9.1f %9.1f" $corner clock_tap_$column [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $report [format "%-6s %-12s %7d %9.1f %9.1f %9.1f" $corner all [llength $all] \
    [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

puts $report ""
puts $report [format "%-6s %-6s %9s %9s %9s %9s %9s" corner region pin_ps inside_ps tile_ps spine_ps skew_ps]
foreach corner $corners {
  for {set region 0} {$region < 8} {incr region} {
    set pin [get_pins "g_region\[$region\].u_tile/clk_core"]
    set inside [tile_insertion $corner [get_property $pin slew_max_rise]]
    set tile [expr {[rise_arrival $pin $corner] + $inside}]
    set times {}
    foreach pin [get_pins -of_objects [get_cells "g_region\[$region\].u_filter.drive* g_region\[$region\].u_capture.*"] -filter "is_register_clock"] {
      lappend times [rise_arrival $pin $corner]
    }
    set spine [mean $times]
    puts $report [format "%-6s %-6d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $region [expr {$tile - $inside}] $inside $tile $spine [expr {$tile - $spine}]]
  }
}
close $report
puts [exec cat $::env(FLOW_OUTPUT).clock.rpt]
