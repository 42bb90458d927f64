# Times in ps, capacitance in fF. The mode file sets sdc_mode (func, shift or flow).

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 740.7
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period 10000.0 [get_ports clk_apb]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_apb}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
if {$sdc_mode eq "func"} {
    # scan_en is tied low in functional operation, so every scan flip-flop loads its D input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # scan_en is held high for the whole shift, so every scan flip-flop loads its SI input.
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set core_inputs [get_ports {obj_r*_data[*] obj_r*_valid obj_r*_sof}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set core_outputs [get_ports {res_data[*] res_valid}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $apb_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_apb_n scan_en scan_in[*]}]
set_load 10 $core_outputs
set_load 10 $apb_outputs
set_load 10 [get_ports {scan_out[*]}]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# object links
set_input_delay {*}$core_outside -max 330 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# results
set_output_delay {*}$core_outside -max 370 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register interface
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan pins sit on the south edge, up to the die's width away from the chains' first and last
# flip-flops. They are timed at the core period in functional operation, where their values are
# never loaded, and given 30% of the period in shift. Bit 44 is the register interface's chain.
if {$sdc_mode eq "shift"} {
    set scan_delay 3000
} else {
    set scan_delay 150
}
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 44} {incr bit} {
    lappend core_scan_in {*}[get_ports "scan_in\[$bit\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$bit\]"]
}
set apb_scan_in [get_ports {scan_in[44]}]
set apb_scan_out [get_ports {scan_out[44]}]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $scan_delay $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max $scan_delay $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# clock crossings
set crossing_bound 600
set config_starts [get_cells {u_apb_regs.threshold* u_apb_regs.mask* u_apb_regs.clear_toggle* u_apb_regs.clear_mask*}]
set config_ends [get_pins {u_config_crossing.*u_sync.first_stage*/D u_status_crossing.u_toggle_sync.first_stage*/D u_status_crossing.status*/D}]
set status_starts [get_cells {u_status_crossing.status*}]
set status_ends [get_pins {u_status_crossing.g_read*u_sync.first_stage*/D}]

# The configuration registers and the STATUS clear toggle reach clk_core through two-stage
# synchronizers, and the clear mask is read there only after the toggle has crossed, so it has been
# stable for several core periods. The bound keeps the arrival spread of one register's bits under
# one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $config_starts -to $config_ends
# The same crossing has no hold relation, because the clocks are asynchronous.
set_false_path -hold -from $config_starts -to $config_ends

# The sticky STATUS bits reach clk_apb through per-bit two-stage synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $status_starts -to $status_ends
# The same crossing has no hold relation, because the clocks are asynchronous.
set_false_path -hold -from $status_starts -to $status_ends

# resets
set reset_inputs [get_ports {rst_core_n rst_apb_n}]
# Both resets are asynchronous inputs and enter through two-flop synchronizers in their own
# domains. The bound keeps each reset's arrival at its synchronizer within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# The resets have no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# layout only
if {$sdc_mode eq "flow"} {
    set_input_delay -clock clk_core -max 150 [get_ports scan_en]
    # Layout times scan_en against clk_core so that its net is buffered. It moves only while both
    # clocks are stopped, so its loads on clk_apb flip-flops take the crossing bound instead. The
    # delay counts from the clock's edge at the pin, because the bound ignores clock latency.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [all_registers -clock clk_apb -data_pins]
    # scan_en has no hold relation to either clock: every sign-off mode holds it constant, and
    # after the tree its own early arrival would ask for a hold buffer at each scan flip-flop.
    set_false_path -hold -from [get_ports scan_en]
}
