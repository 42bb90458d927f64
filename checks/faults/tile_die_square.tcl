source checks/faults/open.tcl

# the die grows north to a square
set rect [odb::Rect]
$rect init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]
$block setDieArea $rect
write_def $::env(FAULT_DEF)
