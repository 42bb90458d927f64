# Constraints of one mode as plain numbers for hand-off. The level's own files derive the port
# budgets from the clock tree with a procedure of the sign-off tool, which an integrator does not have,
# so the values are written out once they are set on the routed database.
source flow/common/libraries.tcl
read_libraries
if {$::env(FLOW_LEVEL) eq "srt_top"} {
    read_liberty build/srt_tile/views/srt_tile_SS.lib
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$::env(FLOW_LEVEL)_$::env(FLOW_MODE).sdc
write_sdc -no_timestamp -digits 2 $::env(FLOW_OUTPUT)
