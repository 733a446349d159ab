# dbf_top constraints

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
    error "dbf_top.sdc: mode '$sdc_mode' is none of flow, func and shift"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
puts "dbf_top.sdc: mode $sdc_mode, clock tree [expr {$tree_built ? {built} : {ideal}}]"

# Find a kit cell by type and instance path. Synthesis either keeps the hierarchy
# (u_core_clk_mux/u_mux) or flattens it into one escaped name (u_core_clk_mux.u_mux),
# so both dividers are read as one.
proc dbf_find_cell {type path} {
    set found {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $type" *] {
        set name [string map {\\ {} . /} [get_full_name $cell]]
        if {$name eq $path || [string match */$path $name]} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        error "dbf_top.sdc: found [llength $found] instances of $type at $path, expected one"
    }
    return [lindex $found 0]
}

proc dbf_cell_pin {cell pin} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
}

set pll [dbf_find_cell dbf_pll u_pll]
set core_mux [dbf_find_cell sky130_fd_sc_hd__mux2_4 u_core_clk_mux/u_mux]
set ref_mux [dbf_find_cell sky130_fd_sc_hd__mux2_4 u_ref_clk_mux/u_mux]

# Clocks
# Create core_clk on the PLL output pin, since the PLL model has no arc from ref_clk to clk_out.
create_clock -name core_clk -period 12.12 [dbf_cell_pin $pll clk_out]
create_clock -name ref_clk -period 48.48 [get_ports ref_clk]
create_clock -name test_clk -period 40.0 [get_ports test_clk]

# Forward the core tree at core_clk_out. In shift the same tree carries test_clk.
if {$sdc_mode eq "shift"} {
    create_generated_clock -name core_clk_out -source [dbf_cell_pin $core_mux A1] -master_clock test_clk \
        -divide_by 1 [get_ports core_clk_out]
} else {
    create_generated_clock -name core_clk_out -source [dbf_cell_pin $core_mux A0] -master_clock core_clk \
        -divide_by 1 [get_ports core_clk_out]
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
if {$sdc_mode eq "func"} {
    # Hold test_mode and scan_en low, so that the root muxes select the PLL and ref_clk
    # and every register captures its functional input.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # Stop test_clk at the root muxes as well. The timer's clock network ignores case
    # analysis and would otherwise give every register a second clock.
    set_disable_timing [dbf_cell_pin $core_mux A1]
    set_disable_timing [dbf_cell_pin $ref_mux A1]
} elseif {$sdc_mode eq "shift"} {
    # Hold test_mode and scan_en high, so that test_clk runs every register through the
    # root muxes and every register captures its scan input.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]

    # Stop core_clk and ref_clk at the root muxes as well. The timer's clock network ignores
    # case analysis and would otherwise give every register a second clock.
    set_disable_timing [dbf_cell_pin $core_mux A0]
    set_disable_timing [dbf_cell_pin $ref_mux A0]
} else {
    # The flow leaves test_mode free so that both clocks reach the tree. Time test_clk apart
    # from the functional clocks, because the root muxes pass only one of them at a time.
    set_clock_groups -logically_exclusive \
        -group [get_clocks {core_clk core_clk_out ref_clk}] \
        -group [get_clocks test_clk]
}

# Drivers and loads
# Write timing views without drivers, since write_timing_model would add the driver's delay to every arc.
if {![info exists ::env(WRITE_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cmd_ready rsp_valid rsp_data[*] beam_valid[*] beam_data[*]}]

# Port budgets
# In shift the tester drives and strobes every pin on test_clk, and the functional ports
# keep their own budgets against it.
source /opt/signoff/sdc.tcl
set port_clock [expr {$sdc_mode eq "shift" ? "test_clk" : "core_clk"}]
set outside [at_mean_arrival $port_clock]
set scan_budget [expr {0.4 * [get_property [get_clocks $port_clock] period]}]

# Forwarded clock lead
# The neighbours count their budgets from the edge at core_clk_out, which the clock tree
# puts 0 to 0.3 ns ahead of the port registers' mean arrival at every corner. So an input
# may change that much before the mean edge and an output must settle that much sooner,
# while a late input and an early output keep the whole budget.
set clock_out_lead 0.3
set lead [expr {$sdc_mode eq "shift" ? 0.0 : $clock_out_lead}]

# Element stream
set elem_inputs [get_ports {elem_valid elem_first elem_data[*]}]
set_input_delay {*}$outside -max 4.5 $elem_inputs
set_input_delay {*}$outside -min [expr {-$lead}] $elem_inputs
set_output_delay {*}$outside -max [expr {4.5 + $lead}] [get_ports elem_ready]
set_output_delay {*}$outside -min 0.0 [get_ports elem_ready]

# Command stream
set cmd_inputs [get_ports {cmd_valid cmd_last cmd_data[*]}]
set_input_delay {*}$outside -max 6.1 $cmd_inputs
set_input_delay {*}$outside -min [expr {-$lead}] $cmd_inputs
set_output_delay {*}$outside -max [expr {6.1 + $lead}] [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]

# Response stream and beam output
set east_outputs [get_ports {rsp_valid rsp_data[*] beam_valid[*] beam_data[*]}]
set_output_delay {*}$outside -max [expr {6.1 + $lead}] $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Scan chains
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$sdc_mode eq "flow"} {
    # Time scan_en and test_mode against test_clk, the only clock that runs while the tester
    # moves them. Against core_clk, scan_en reached the reference domain on a path that no mode has.
    set tester [at_mean_arrival test_clk]
    set tester_budget [expr {0.4 * [get_property [get_clocks test_clk] period]}]
    set_input_delay {*}$tester -max $tester_budget [get_ports {test_mode scan_en}]
    set_input_delay {*}$tester -min 0.0 [get_ports {test_mode scan_en}]

    # Leave test_mode untimed in the flow, because it is static in use and sign-off holds it by
    # case analysis. Its paths into the reset bypasses would otherwise draw hold buffers.
    set_false_path -from [get_ports test_mode]

    # Drop core_clk to ref_clk paths into scan data pins. Those pins pass data only in shift, where
    # test_clk runs both domains, and the scan lockup latch ahead of the reference domain's chain
    # tail otherwise launches on core_clk into it.
    set scan_data [get_pins -quiet */SCD]
    if {[llength $scan_data] > 0} {
        set_false_path -from [get_clocks core_clk] -to [get_clocks ref_clk] -through $scan_data
    }
}

# Forwarded clock port
# Give core_clk_out an output delay so that the port counts as constrained. It times nothing,
# since the clock reaches the port as a clock.
set_output_delay 0.0 -clock $port_clock [get_ports core_clk_out]

# Asynchronous resets
# The input delay only starts the timer at the pins, and the bound below replaces its clock.
# Bound core_rst_n and ref_rst_n to one core_clk period into their first registers and drop
# their removal checks, because both pins move with no relation to any clock.
set_input_delay 0.0 -clock $port_clock [get_ports {core_rst_n ref_rst_n}]
set_max_delay 12.12 -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# Reference to core crossings
if {$sdc_mode ne "shift"} {
    # Bound every path from ref_clk to core_clk to one core_clk period and drop its hold check,
    # because the two clocks have no fixed phase. Each such path ends in a dbf_sync or in the
    # clear of a dbf_reset_sync.
    set_max_delay 12.12 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
}

# PLL control pins in shift
if {$sdc_mode eq "shift"} {
    # In shift the reference controller runs on test_clk, while the PLL still takes enable and
    # gives lock on ref_clk. Bound both pins to one test_clk period and drop their hold checks,
    # because the two clocks are unrelated.
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks test_clk] -to [dbf_cell_pin $pll enable]
    set_max_delay 40.0 -ignore_clock_latency -through [dbf_cell_pin $pll lock] -to [get_clocks test_clk]
    set_false_path -hold -from [get_clocks test_clk] -to [dbf_cell_pin $pll enable]
    set_false_path -hold -through [dbf_cell_pin $pll lock] -to [get_clocks test_clk]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% each way, because the kit gives them a typical view only.
foreach sram [get_lib_cells -quiet */sky130_sram_*] {
    set_timing_derate -cell_delay -early 0.90 $sram
    set_timing_derate -cell_delay -late 1.10 $sram
}

# Slew limit
# The SRAMs' Liberty asks 0.04 ns at their address and mask pins, which no kit cell can drive.
# Limit the whole design to 0.75 ns instead. Sign-off holds those pins to this limit once they
# are listed as macro pins, and their setup and hold tables are flat in slew.
set_max_transition 0.75 [current_design]
