# dbf_top detailed routing

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_corner_parasitics {slow fast}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $::env(FLOW_REPORTS)

# Route in detail
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair what the detailed routes still break, at most twice
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.log

# Fill the rows and connect the new supply pins
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 171 "$violations placement violations after fill"
}

write_db $::env(FLOW_OUT)
