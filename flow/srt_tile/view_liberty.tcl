# One corner a session: with several loaded, every view takes the slow corner's clock to output.
source flow/common/libraries.tcl
read_libraries $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
set_layout_rules
# the wires as sign-off extracts them (flow/common/extract.tcl)
read_spef $::env(FLOW_SPEF)

# the clock is propagated through the routed tree
set ::clock_tree_built 1
read_sdc constraints/srt_tile_view.sdc
write_timing_model -library_name srt_tile_$::env(FLOW_CORNER) -cell_name srt_tile $::env(FLOW_OUTPUT).lib
