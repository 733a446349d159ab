# dbf_beam constraints

# Select the mode
set sdc_mode flow
if {[info exists ::DBF_MODE]} {
    set sdc_mode $::DBF_MODE
} elseif {[info exists ::env(DBF_MODE)]} {
    set sdc_mode $::env(DBF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {flow func shift}} {
    error "dbf_beam.sdc: mode '$sdc_mode' is none of flow, func and shift"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
puts "dbf_beam.sdc: mode $sdc_mode, clock tree [expr {$tree_built ? {built} : {ideal}}]"

# Clocks
# The clk port carries core_clk in func and test_clk in shift. The other clock stays defined
# as a virtual clock, so that every mode knows both names.
if {$sdc_mode ne "shift"} {
    create_clock -name core_clk -period 12.12 [get_ports clk]
    create_clock -name test_clk -period 40.0
    set port_clock core_clk
} else {
    create_clock -name test_clk -period 40.0 [get_ports clk]
    create_clock -name core_clk -period 12.12
    set port_clock test_clk
}

if {$tree_built} {
    set_propagated_clock [get_clocks $port_clock]
}

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
if {$sdc_mode eq "func"} {
    # Hold scan_en low, so that every register captures its functional input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Hold scan_en high, so that every register captures its scan input and the clock gates stay open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Write timing views without drivers, since write_timing_model would add the driver's delay to every arc.
if {![info exists ::env(WRITE_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
# The outside part of each path is the top's port stage and wire in both modes, so shift keeps
# the functional budgets against test_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
set scan_budget [expr {0.4 * [get_property [get_clocks $port_clock] period]}]

# West inputs and reset
set west_inputs [get_ports {bcast_valid bcast_pair[*] bcast_data[*] slot_enable
                            coef_valid coef_index[*] coef_data[*] rst_n}]
set_input_delay {*}$outside -max 4.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs

# Beam output
# The top's 6.1 ns budget counts from core_clk_out, up to 0.3 ns ahead of the mean edge, and the
# top's wire, port buffer and clock offset take up to 0.4 ns more.
set beam_outputs [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$outside -max 6.8 $beam_outputs
set_output_delay {*}$outside -min 0.0 $beam_outputs

# Scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Slew limit
# Hold the partition to the top's design-wide limit, so that its boundary nets meet the top's.
set_max_transition 0.75 [current_design]
