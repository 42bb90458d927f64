# One corner a session: with several loaded, every view takes the slow corner's clock to output.
source flow/common/libraries.tcl
read_libraries $::env(FLOW_CORNER)
read_db $::env(FLOW_INPUT)
read_sdc constraints/srt_tile_view.sdc
set_layout_rules
estimate_parasitics -placement
write_timing_model -library_name srt_tile_$::env(FLOW_CORNER) -cell_name srt_tile $::env(FLOW_OUTPUT).lib
