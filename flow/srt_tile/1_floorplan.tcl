source flow/common/libraries.tcl
read_libraries -lef
read_verilog $::env(FLOW_INPUT)
link_design srt_tile
read_sdc $::env(FLOW_SDC)

# outline from the cell area after the scan swap, which turns every DFFHQN into the larger SDFH
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set utilization 0.60
set core_area [expr {$cell_area / $utilization}]

# A 2:1 die, long edge horizontal. The south margin leaves room for the pins' escapes.
set row_height 0.270
set site_width 0.054
set margin_south 1.08
set margin_north 0.54
set margin_side 0.54
set vertical_margin [expr {$margin_south + $margin_north}]
set linear [expr {2.0 * $vertical_margin + 2.0 * $margin_side}]
set constant [expr {2.0 * $margin_side * $vertical_margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 8.0 * $constant)) / 4.0}]
set rows [expr {int(ceil(($die_height - $margin_south - $margin_north) / $row_height))}]
set die_height [expr {$margin_south + $rows * $row_height + $margin_north}]
set die_width [expr {2.0 * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin_side) / $site_width))}]
set core_top [expr {$margin_south + $rows * $row_height}]
set core_right [expr {$margin_side + $sites * $site_width}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_side $margin_south $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layout_rules
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
    $cell_area $die_width $die_height $rows $sites \
    [expr {100.0 * $cell_area / (($core_right - $margin_side) * ($core_top - $margin_south))}]]

# pins
source flow/srt_tile/pins.tcl

# taps within the kit's 30 um of every cell
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# scan flip-flops
set scan_enable_port scan_en
source flow/common/scan_swap.tcl

source flow/common/save.tcl
