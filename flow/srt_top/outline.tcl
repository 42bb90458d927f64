proc round_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000.0) / 1000.0}]
}

proc round_near {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000.0) / 1000.0}]
}

# tile size from its abstract
set tile_master [[ord::get_db] findMaster srt_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# spine, channels and end bands
set site_width 0.054
set row_height 0.27

# The spine's height is set by the 2,064 object wires at the west edge, which
# need 113 um on every second M4 and M6 track. The rest leaves room for the
# vias of the M7 straps, and the global route confirms it.
set spine_height 120.96
set channel_limit 10.0
set west_band 10.8
set east_band 10.8
set core_margin 1.08
set tile_halo 1.08

# tile origins sit on a multiple of 0.432 um, where the M3 and M5 tracks and
# the sites of tile and top coincide
set placement_grid 0.432
set core_llx $core_margin
set core_lly $core_margin
set column_pitch [expr {round(floor(($tile_width + $channel_limit) / $placement_grid + 1e-6) * $placement_grid * 1000.0) / 1000.0}]
set channel_width [expr {$column_pitch - $tile_width}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {[round_up [expr {$core_llx + $west_band}] $placement_grid] + $column * $column_pitch}]
}
set core_urx [round_up [expr {[lindex $column_x 3] + $tile_width + $east_band}] $site_width]
set core_ury [expr {$core_lly + [round_up [expr {2 * $tile_height + $spine_height}] $row_height]}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]

set south_row_y $core_lly
set north_row_y [expr {$core_ury - $tile_height}]
set spine_lly [expr {$south_row_y + $tile_height}]
set spine_ury $north_row_y

# region r is in column r/2, south row (MX) for even r, north row (R0) for odd r
proc tile_origin {region} {
  if {$region % 2 == 0} {
    return [list [lindex $::column_x [expr {$region / 2}]] $::south_row_y MX]
  }
  return [list [lindex $::column_x [expr {$region / 2}]] $::north_row_y R0]
}

# middle channel, between columns 1 and 2
set middle_channel_llx [expr {[lindex $column_x 1] + $tile_width}]
set middle_channel_urx [lindex $column_x 2]

# M7 straps, VDD and VSS alternating every half pitch; the offset is to the
# centre of the first
set strap7_width 0.544
set strap7_pitch 2.7
set strap7_offset 1.35

proc clear_of_straps7 {x margin} {
  set half_pitch [expr {$::strap7_pitch / 2}]
  set phase [expr {fmod($x - $::core_llx - $::strap7_offset, $half_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $half_pitch}]
  }
  set reach [expr {$::strap7_width / 2 + $margin}]
  return [expr {$phase > $reach && $phase < $half_pitch - $reach}]
}

# bumps on a 50 um array centred on the die, VDD and VSS in alternate columns
set bump_pitch 50.0
set bump_columns [expr {2 * round($die_urx / (2 * $bump_pitch))}]
set bump_rows [expr {round($die_ury / $bump_pitch)}]
set bump_x0 [round_near [expr {($die_urx - $bump_pitch * $bump_columns) / 2 + $bump_pitch / 2}] 0.08]
set bump_y0 [round_near [expr {($die_ury - $bump_pitch * $bump_rows) / 2 + $bump_pitch / 2}] 0.08]

proc bump_net {column} {
  return [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
}
