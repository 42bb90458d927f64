source checks/faults/open.tcl

# one signal wire on the layer above the level's top signal layer
set layer [expr {[$block getName] eq "srt_tile" ? "M7" : "M8"}]
set net [[find_port [expr {[$block getName] eq "srt_tile" ? "in_valid" : "obj_r0_valid"}]] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer $layer] ROUTED
$encoder addPoint [ord::microns_to_dbu 10.0] [ord::microns_to_dbu 20.0]
$encoder addPoint [ord::microns_to_dbu 30.0] [ord::microns_to_dbu 20.0]
$encoder end
write_def $::env(FAULT_DEF)
