# Commands of the machine tools. Each run takes four threads.

# synthesis: gatesyn runs tools/synth.tcl LEVEL OUT_DIR RTL_FILES
SYNTH = TMPDIR=/tmp gatesyn tools/synth.tcl

# layout: laypnr runs one stage script and exits
PNR = laypnr -threads 4 -no_splash -exit

# pictures: OpenROAD itself, since laypnr draws none and OpenROAD can't read laypnr's database
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit

# parasitics for the timing views and the hand-off: OpenROAD's extraction, which sign-off's timing
# uses; laypnr's own extraction reads more wire capacitance on the same rules
EXTRACT = openroad -threads 4 -no_splash -exit

# laypnr's own settings for the layout stages
export FLOW_HOOKS = tools/laypnr_hooks.tcl
