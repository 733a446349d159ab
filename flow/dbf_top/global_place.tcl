# Top global placement

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)
read_constraints $::env(FLOW_SDC)
set_corner_parasitics {slow fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

# Buffer the signal ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max

# Stitch the chains by place
source flow/dbf_top/scan_stitch.tcl

write_db $::env(FLOW_OUT)
