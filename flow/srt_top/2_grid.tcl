source flow/common/libraries.tcl
read_libraries $::env(FLOW_CORNER)
read_liberty build/srt_tile/views/srt_tile_$::env(FLOW_CORNER).lib
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules
set_thread_count 4

source flow/srt_top/outline.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the spine, channels and end bands
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 over everything, tiles included, where it meets their M6 supply pins; in
# the spine its vias reach down to the rails, so its pitch sets their drop
add_pdn_stripe -grid top -layer M7 -width $strap7_width -pitch $strap7_pitch \
  -spacing [expr {$strap7_pitch / 2 - $strap7_width}] -offset $strap7_offset

# M8 across, as narrow straps close together. M8 carries the current across to the bump columns,
# and the west band lies 50 um further from the first VSS column than from the first VDD column,
# so its VSS drop sets the metal. Straps of 1.6 um need 1 um between them, and straps under 0.5 um
# only 0.04 um, so the straps are 0.48 um wide and 0.06 um apart, and two in every three are VSS.
# With a VDD and VSS pair every 5.4 um the west band's VSS drop read 2.3% against the top's 1.8%,
# and with equal shares of 0.48 um straps 1.83%.
set strap8_width 0.48
set strap8_pitch 1.62
add_pdn_stripe -grid top -layer M8 -width $strap8_width -pitch $strap8_pitch \
  -spacing [expr {$strap8_pitch / 3 - $strap8_width}] -offset 0.9 -nets {VDD VSS VSS}

# M9 under the bump columns, one net per column. M9 may be at most 2 um wide, so each column is
# three straps of 1.8 um at 5.6 um pitch within the 16 um of the bump's pad. Six straps 1.0 um
# apart were asked for at first, and the grid builder placed only these three, without a message;
# its database is byte for byte the same with these three asked for.
set strap9_width 1.8
foreach shift {-7.0 -1.4 4.2} {
  add_pdn_stripe -grid top -layer M9 -width $strap9_width -pitch [expr {2 * $bump_pitch}] \
    -spacing [expr {$bump_pitch - $strap9_width}] \
    -offset [expr {$bump_x0 + $shift - $core_llx}]
}

# vias from M6 up take a wider cut pitch than the default arrays, which break
# the spacing rules of V6 and V8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells srt_tile -voltage_domains CORE -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $::env(FLOW_OUTPUT).failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

# each M7 pin on the south edge needs its track free of straps up to the spine
set block [ord::get_db_block]
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [ord::microns_to_dbu 0.032]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach span $strap_spans {
        if {[$box xMax] + $clearance > [lindex $span 0] && [$box xMin] - $clearance < [lindex $span 1]} {
          error "pin [$bterm getName] lies on the track of an M7 strap"
        }
      }
    }
  }
}

source flow/common/save.tcl
