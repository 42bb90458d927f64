source checks/faults/open.tcl

# chains 1 and 2 of region 1 cross at the tile's scan inputs
set tile [find_instance {g_region\[1\].u_tile}]
set first [$tile findITerm {scan_in[1]}]
set second [$tile findITerm {scan_in[2]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_def $::env(FAULT_DEF)
