# Final database and routed reports

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set design [$block getName]
set final [file rootname $::env(FLOW_OUT)]
set reports $::env(FLOW_REPORTS)

# Write the database, the DEF and the netlist
# Write them ahead of extraction, which drops the detailed router's patches
# from the wires.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $final.v
puts "finish: wrote $final.odb, $final.def and $final.v"

# Extract each corner with the kit's rules and annotate the timer
source flow/common/via_resistance.tcl
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $rules_dir/[dict get $corner_rules $corner]
  write_spef $final.$corner.spef
  read_spef -corner $corner $final.$corner.spef
  puts "finish: $corner corner extracted"
}

# Read the SDC once the wires are annotated, since the port budgets count
# from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

utl::teeFileBegin $reports/final.txt

# Report setup at the slow corner and hold at the fast one
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the clock
report_clock_latency -scenes slow -digits 3
report_clock_latency -scenes fast -digits 3

# Count the router's and the antenna checker's violations
set route_markers 0
set drc_report [open $reports/route_drc.rpt]
while {[gets $drc_report line] >= 0} {
  incr route_markers [string match "violation type:*" [string trim $line]]
}
close $drc_report
puts "finish: $route_markers detailed routing violations"
set antenna_nets [check_antennas]
puts "finish: $antenna_nets nets break antenna rules"

# Count cells by kind and report their area
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst getFirstOutput]
  set clocked [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  switch -regexp -- [$master getName] {
    {__fill_} { set kind fill }
    {__tapvpwrvgnd_} { set kind tap }
    {__diode_} { set kind diode }
    {__sdlclkp_} { set kind clock_gate }
    {__(clk)?buf_} { set kind [expr {$clocked ? "clock_buffer" : "buffer"}] }
    {__(dlygate|dlymetal)} { set kind delay }
    {__s?e?df} { set kind flop }
    default { set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "logic"}] }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
set cell_area 0.0
foreach kind [lsort [dict keys $counts]] {
  puts [format "finish: %-13s %6d cells %10.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {fill tap macro}} {
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts [format "finish: cell area %.0f um2, without fill, taps and the SRAM" $cell_area]
report_design_area

utl::teeFileEnd
