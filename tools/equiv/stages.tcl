# gatesyn tools/equiv/stages.tcl STAGES_DIR LEVEL OUT_DIR RTL_FILES..
# The synthesis script runs as it is, with its inner stages written out as hints for the proof. Equal
# inputs give a netlist equal byte for byte, so the stages belong to the netlist that layout took.
lassign $argv stages_dir
set argv [lrange $argv 1 end]

rename synthesize synthesize_as_written
proc synthesize {args} {
    synthesize_as_written {*}$args -stages $::stages_dir
}

source tools/synth.tcl
