# gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..
lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# libraries at SS, LVT first so that it sets the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN, which layout swaps for SDFH. Scan cells and
# clock gates come only from the RTL and layout; the fractional sizes crowd the pin tracks.
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [expr {$level eq "srt_tile" ? "rst_n" : "rst_core_n rst_apb_n"}]

if {$level eq "srt_top"} {
    read_rtl -top $level -blackbox srt_tile {*}$rtl_files
} else {
    read_rtl -top $level {*}$rtl_files
}
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/${level}_func.sdc

# Synthesis alone times late paths 5% slower than layout does, which leaves room for wires.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
synthesize -effort high
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt

# figures at the layout's derate
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
report_checks -path_count 20 -format full > $out_dir/paths.txt
set worst [worst_slack -max]

set handle [open $out_dir/cells.txt]
set cells 0
set slvt 0
set flops 0
set area 0.0
foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 3 || ![string match *_ASAP7_75t_* [lindex $line 2]]} {
        continue
    }
    lassign $line count cell_area cell
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $cell]} {
        incr slvt $count
    }
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
        incr flops $count
    }
}
close $handle
set share [expr {100.0 * $slvt / $cells}]
set handle [open $out_dir/figures.txt w]
puts $handle [format "level %s\ncells %d\nflops %d\narea_um2 %.1f\nslvt_cells %d\nslvt_pct %.1f\nworst_slack_ps %.1f" \
    $level $cells $flops $area $slvt $share $worst]
close $handle

# SLVT cells are capped at a quarter of each level
if {$share > 25.0} {
    file rename -force $out_dir/synth.v $out_dir/synth.rejected.v
    error [format "SLVT cells are %.1f%% of %d, over 25%%" $share $cells]
}
