source checks/faults/open.tcl

# the north tile of column 0 is mirrored like a south tile
set tile [find_instance {g_region\[1\].u_tile}]
$tile setPlacementStatus PLACED
$tile setOrient MX
$tile setPlacementStatus FIRM
write_def $::env(FAULT_DEF)
