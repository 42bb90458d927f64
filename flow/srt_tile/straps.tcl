# Strap geometry of the tile grid, shared by the pin plan and the grid. Offsets count from the core.
# M5 straps run the full height. Over the port band the M6 pitch is doubled, which frees the
# horizontal tracks that the select lines and the index bits need along the band.
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.300
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_offset 0.513
set strap_m6_band_pitch 10.8
set strap_m6_band_count 2
set strap_m6_pitch 5.4
set port_band_height [expr {$strap_m6_band_pitch * $strap_m6_band_count}]
