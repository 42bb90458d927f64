# the tile's timing view is read ahead of the common report, which reads the cells and the database
read_liberty build/srt_tile/views/srt_tile_SS.lib
set report_sdc constraints/srt_top_func.sdc
set report_file $::env(FLOW_OUTPUT).txt
set report_top_layer M7
source flow/common/report_placed.tcl

# Bus wires through the spine: the nets whose global route crosses a vertical cut, against the
# tracks of each horizontal layer within the spine. The west cut carries every object bus.
source flow/srt_top/outline.tcl
set cuts [list [expr {[lindex $column_x 0] + 2.0}]]
for {set column 0} {$column < 3} {incr column} {
  lappend cuts [expr {[lindex $column_x $column] + $tile_width + $channel_width / 2}]
}
set low [ord::microns_to_dbu $spine_lly]
set high [ord::microns_to_dbu $spine_ury]
set layers {M2 M4 M6}
set tracks [dict create]
foreach layer_name $layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  dict set tracks $layer_name [llength [lmap y [$grid getGridY] {expr {$y >= $low && $y <= $high ? $y : [continue]}}]]
}

set report [open $::env(FLOW_OUTPUT).spine.txt w]
puts $report [format "%-10s %-6s %8s %8s %6s" cut_um layer nets tracks use_pct]
foreach cut $cuts {
  set x [ord::microns_to_dbu $cut]
  set crossing [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      set box [$guide getBox]
      if {[lsearch $layers $layer_name] >= 0 && [$box xMin] < $x && [$box xMax] > $x
          && [$box yMax] > $low && [$box yMin] < $high} {
        dict set crossing $layer_name [$net getName] 1
      }
    }
  }
  foreach layer_name $layers {
    set nets [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    set count [dict get $tracks $layer_name]
    puts $report [format "%-10.2f %-6s %8d %8d %6.1f" $cut $layer_name $nets $count [expr {100.0 * $nets / $count}]]
  }
}
close $report

# Static drop of the mesh from the bumps, an estimate: the tiles draw an assumed 1.6 W/mm2, since
# their views carry no power, and the spine draws its power at the default activity. Each bump
# feeds the 16 um square of its pad. The platform gives M8 and M9 no resistance, which stops the
# analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set tile_power [expr {1.6e-3 * $tile_width * $tile_height / 1000.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srt_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  }
}
foreach {net volts} {VDD 0.63 VSS 0.0} {
  set sources [open $::env(FLOW_OUTPUT).$net.vsrc w]
  for {set column 0} {$column < $bump_columns} {incr column} {
    if {[bump_net $column] ne $net} {
      continue
    }
    for {set row 0} {$row < $bump_rows} {incr row} {
      puts $sources "[expr {$bump_x0 + $column * $bump_pitch}], [expr {$bump_y0 + $row * $bump_pitch}], 16, $volts"
    }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $::env(FLOW_OUTPUT).$net.vsrc
}
