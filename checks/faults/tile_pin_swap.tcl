source checks/faults/open.tcl

# lanes 0 and 1 of bit 0 trade places
set first [pin_box {in_data[0]}]
set second [pin_box {in_data[32]}]
set_pin {in_data[0]} {*}$second
set_pin {in_data[32]} {*}$first
write_def $::env(FAULT_DEF)
