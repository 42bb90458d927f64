# Times in ps, capacitance in fF. The mode file sets sdc_mode (func, shift or flow) and, for the
# timing views, port_drivers 0.
if {![info exists port_drivers]} {
    set port_drivers 1
}

# clock
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 740.7
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
set data_inputs [get_ports {in_data[*] in_valid in_sof rst_n scan_en scan_in[*]}]
set data_outputs [get_ports {out_data[*] out_valid scan_out[*]}]
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
}
set_load 3 $data_outputs

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The spine's drive register beside the input pins gives 66 ps clock to output at SS, plus up to
# 20 ps of wire and 30 ps of skew between port registers, under a 5% derate; 150 ps covers it.
# At FF its clock to output is 33 ps, which the same skew can take to 0.
set_input_delay {*}$outside -max 150 [get_ports {in_data[*] in_valid in_sof rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid in_sof rst_n scan_en}]

# The capture register beside the output pins needs 17 ps of setup at SS; with 20 ps of wire and
# 30 ps of skew that is 67 ps, rounded up. Its hold at FF is 8 ps, and 12 ps of skew is allowed.
set_output_delay {*}$outside -max 100 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$outside -min -20 [get_ports {out_data[*] out_valid}]

# Scan pins reach the top's south edge over long spine wires. They are timed at the core period in
# functional operation, where their values are never loaded, and given 30% of the period in shift.
if {$sdc_mode eq "shift"} {
    set scan_delay 3000
} else {
    set scan_delay 150
}
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
