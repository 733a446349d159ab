# dbf_top global routing

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_corner_parasitics {slow fast}
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Keep signals on met1 to met5 and the clock on met3 and above
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)

# Give the inputs of the macros a gate area
# Their abstracts state none, so the antenna checker would pass a long top wire
# into them that breaks the rule in the merged GDS.
set protected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [info exists seen([$master getName])]} {
    continue
  }
  set seen([$master getName]) 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
      incr protected
    }
  }
}
puts "route: $protected macro input pins given a gate area of 0.06 um2"

# Take the clock tree's non-default rules off its nets
# With them the global router restarts its overflow iterations for one
# gated branch after another, and ran over half an hour without an end.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: non-default rules taken off $ruled clock nets"

# Reserve part of each layer's tracks for the detailed router
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

# Route globally
# global_route stops with an error where overflow remains, so detailed
# routing never starts on a congested design.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair slew, capacitance, setup and hold on the global routes
# The command inputs cross the partition column to dbf_cmd and miss setup
# by up to 0.37 ns on the global routes (run top-8).
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair antennas on the global routes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 170 "$violations placement violations after antenna repair"
}

write_db $::env(FLOW_OUT)
