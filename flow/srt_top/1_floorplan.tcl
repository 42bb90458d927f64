source flow/common/libraries.tcl
read_libraries -lef $::env(FLOW_CORNER)
read_lef build/srt_tile/views/srt_tile.lef
read_liberty build/srt_tile/views/srt_tile_$::env(FLOW_CORNER).lib
read_verilog $::env(FLOW_INPUT)
link_design srt_top
read_sdc $::env(FLOW_SDC)
set_thread_count 4

source flow/srt_top/outline.tcl

# die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_layout_rules
set block [ord::get_db_block]

# tiles, port edges facing the spine
set tiles {}
foreach tile [get_cells -hierarchical -filter "ref_name == srt_tile"] {
  set name [get_full_name $tile]
  if {![regexp {g_region\[([0-7])\]} $name -> region]} {
    error "tile instance $name names no region"
  }
  dict set tiles $region $name
}
if {[dict size $tiles] != 8} {
  error "expected eight srt_tile instances, found [dict size $tiles]"
}
for {set region 0} {$region < 8} {incr region} {
  lassign [tile_origin $region] x y orientation
  place_macro -macro_name [dict get $tiles $region] -location [list $x $y] -orientation $orientation -exact
  [$block findInst [dict get $tiles $region]] setPlacementStatus LOCKED
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tile_halo \
  -halo_width_y $tile_halo

# pin slots: every second track of a layer between two coordinates
proc track_slots {layer_name axis low high} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  set keep 1
  foreach position $positions {
    set micron [ord::dbu_to_microns $position]
    if {$micron < $low || $micron > $high} {
      continue
    }
    if {$keep} {
      lappend slots [list $micron $layer_name]
    }
    set keep [expr {!$keep}]
  }
  return $slots
}

proc tile_pin_x {pin_name} {
  set box [[$::tile_master findMTerm $pin_name] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc place_edge_pin {name layer_name edge position} {
  set length 0.48
  set width [expr {$layer_name eq "M4" || $layer_name eq "M5" ? 0.024 : 0.032}]
  switch $edge {
    west {
      place_pin -pin_name $name -layer $layer_name -location [list [expr {$length / 2}] $position] -pin_size [list $length $width]
    }
    east {
      place_pin -pin_name $name -layer $layer_name -location [list [expr {$::die_urx - $length / 2}] $position] -pin_size [list $length $width]
    }
    south {
      place_pin -pin_name $name -layer $layer_name -location [list $position [expr {$length / 2}]] -pin_size [list $width $length]
    }
  }
}

# west edge: object buses on M4 and M6 within the spine, bottom to top
# regions 0 2 4 6 7 5 3 1, so that each bus leaves towards its own tile
# without crossing the others; inside a bus the order is that of the
# tile's input pins along its edge
set edge_margin 1.0
set west_slots [lsort -real -index 0 [concat \
  [track_slots M4 y [expr {$spine_lly + $edge_margin}] [expr {$spine_ury - $edge_margin}]] \
  [track_slots M6 y [expr {$spine_lly + $edge_margin}] [expr {$spine_ury - $edge_margin}]]]]

set west_pins {}
foreach region {0 2 4 6 7 5 3 1} {
  set bus {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend bus [list "obj_r${region}_data\[$bit\]" [tile_pin_x "in_data\[$bit\]"]]
  }
  lappend bus [list "obj_r${region}_valid" [tile_pin_x in_valid]]
  lappend bus [list "obj_r${region}_sof" [tile_pin_x in_sof]]
  set order [expr {$region % 2 == 0 ? "-increasing" : "-decreasing"}]
  foreach pin [lsort -real $order -index 1 $bus] {
    lappend west_pins [lindex $pin 0]
  }
}
set spare [expr {[llength $west_slots] - [llength $west_pins]}]
if {$spare < 0} {
  error "spine of $spine_height um holds [llength $west_slots] west pins at every second M4 and M6 track, [llength $west_pins] needed"
}
puts "west edge: [llength $west_pins] object pins in [llength $west_slots] slots"
set first [expr {$spare / 2}]
foreach name $west_pins {
  lassign [lindex $west_slots $first] y layer_name
  place_edge_pin $name $layer_name west $y
  incr first
}

# east edge: results in bit order around res_valid, centred on the spine
set east_pins {}
for {set bit 0} {$bit < 320} {incr bit} {
  if {$bit == 160} {
    lappend east_pins res_valid
  }
  lappend east_pins "res_data\[$bit\]"
}
set east_slots [lsort -real -index 0 [concat \
  [track_slots M4 y $spine_lly $spine_ury] [track_slots M6 y $spine_lly $spine_ury]]]
set first [expr {([llength $east_slots] - [llength $east_pins]) / 2}]
foreach name $east_pins {
  lassign [lindex $east_slots $first] y layer_name
  place_edge_pin $name $layer_name east $y
  incr first
}

# south edge, M5 in the middle channel: clocks, resets and scan enable,
# eight tracks apart with clk_core in the middle
set channel_middle [expr {($middle_channel_llx + $middle_channel_urx) / 2}]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks {}
foreach position [$m5_grid getGridX] {
  lappend m5_tracks [ord::dbu_to_microns $position]
}
set middle_track 0
foreach x $m5_tracks {
  if {$x >= $channel_middle} {
    break
  }
  incr middle_track
}
foreach {name offset} {rst_apb_n -16 clk_apb -8 clk_core 0 rst_core_n 8 scan_en 16} {
  place_edge_pin $name M5 south [lindex $m5_tracks [expr {$middle_track + $offset}]]
}

# south edge, M7 over the south tiles: each pin takes the free track nearest
# its wanted place, two tracks apart and clear of the M7 straps, so that its
# wire runs straight up to the spine
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_tracks {}
foreach position [$m7_grid getGridX] {
  lappend m7_tracks [ord::dbu_to_microns $position]
}
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_taken [dict create]

proc place_south_m7 {name wanted} {
  set index [expr {round(($wanted - [lindex $::m7_tracks 0]) / $::m7_pitch)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$candidate < 1 || $candidate >= [llength $::m7_tracks] - 1} {
        continue
      }
      if {[dict exists $::m7_taken $candidate] || [dict exists $::m7_taken [expr {$candidate - 1}]] || [dict exists $::m7_taken [expr {$candidate + 1}]]} {
        continue
      }
      set x [lindex $::m7_tracks $candidate]
      if {![clear_of_straps7 $x 0.07]} {
        continue
      }
      dict set ::m7_taken $candidate 1
      place_edge_pin $name M7 south $x
      return
    }
  }
  error "no free M7 track for $name near $wanted um"
}

# tile chains below the tile's own scan pins; the north tile's pins are
# taken second and land beside those of the south tile
for {set region 0} {$region < 8} {incr region} {
  set tile_x [lindex [tile_origin $region] 0]
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $region + $chain}]
    place_south_m7 "scan_in\[$bit\]" [expr {$tile_x + [tile_pin_x "scan_in\[$chain\]"]}]
    place_south_m7 "scan_out\[$bit\]" [expr {$tile_x + [tile_pin_x "scan_out\[$chain\]"]}]
  }
}

# a run of pins, each two tracks on from the one before
proc place_south_run {names start step} {
  set cursor $start
  foreach name $names {
    place_south_m7 $name $cursor
    set cursor [expr {$cursor + 2 * $step * $::m7_pitch}]
  }
}

# register block inputs west of the middle channel, its outputs east of it,
# each with the end of the register block's chain
set names {apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend names "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "apb_pwdata\[$bit\]"
}
lappend names "scan_in\[44\]"
place_south_run $names [expr {$middle_channel_llx - $tile_halo}] -1
set names {apb_pready apb_pslverr}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "apb_prdata\[$bit\]"
}
lappend names "scan_out\[44\]"
place_south_run $names [expr {$middle_channel_urx + $tile_halo}] 1

# the spine's own chains run west to east, so their inputs are over the
# west tile and their outputs over the east tile
set names {}
for {set bit 32} {$bit < 44} {incr bit} {
  lappend names "scan_in\[$bit\]"
}
place_south_run $names [expr {[lindex $column_x 0] + $tile_width / 4}] 1
set names {}
for {set bit 32} {$bit < 44} {incr bit} {
  lappend names "scan_out\[$bit\]"
}
place_south_run $names [expr {[lindex $column_x 3] + 3 * $tile_width / 4}] -1

# every port has its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# scan flip-flops
set scan_enable_port scan_en
source flow/common/scan_swap.tcl

source flow/common/save.tcl
