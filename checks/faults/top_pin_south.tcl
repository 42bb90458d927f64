source checks/faults/open.tcl

# an object pin moves from the west edge to the south edge
set_pin obj_r3_valid M5 200.0 0.0 200.024 0.48
write_def $::env(FAULT_DEF)
