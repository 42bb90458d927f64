source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps are the tile's supply pins, which the top's M7 straps land on
source flow/srt_tile/straps.tcl
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_band_pitch -offset $strap_m6_offset -number_of_straps $strap_m6_band_count
add_pdn_stripe -grid tile -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset [expr {$strap_m6_offset + $port_band_height}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

source flow/common/save.tcl
