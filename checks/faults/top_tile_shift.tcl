source checks/faults/open.tcl

# column 2 moves one placement step east, which widens the middle channel past 10 um
foreach region {4 5} {
    set tile [find_instance "g_region\\\[$region\\\].u_tile"]
    lassign [$tile getOrigin] x y
    $tile setPlacementStatus PLACED
    $tile setOrigin [expr {$x + [ord::microns_to_dbu 0.432]}] $y
    $tile setPlacementStatus FIRM
}
write_def $::env(FAULT_DEF)
