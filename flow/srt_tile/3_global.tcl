source flow/common/libraries.tcl
read_libraries
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_layout_rules
set density 0.70

# first placement, for the chains' order
global_placement -density $density

# one chain per quarter of the tile, from the west end to the east end
set scan_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk_core]
}
source flow/common/scan_stitch.tcl

# timed placement of the stitched netlist
global_placement -timing_driven -skip_initial_place -density $density

source flow/common/save.tcl
