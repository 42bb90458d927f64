source checks/faults/open.tcl

# in_valid moves from the south edge to the north edge
lassign [pin_box in_valid] layer x0 y0 x1 y1
set top [ord::dbu_to_microns [$die yMax]]
set_pin in_valid $layer $x0 [expr {$top - ($y1 - $y0)}] $x1 $top
write_def $::env(FAULT_DEF)
