# Hand-off views of one corner

set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
source flow/common/corners.tcl
read_corner_libraries $corner
read_db $::env(FLOW_IN)
set design [[ord::get_db_block] getName]
regexp {__(.*)\.lib$} [dict get $corner_libs $corner] -> kit_corner

# Read the SDC in its flow mode, which defines every clock that reaches the
# registers, and without drivers, since write_timing_model would add the
# driver's delay to every arc
unset -nocomplain ::env(DBF_MODE)
set ::env(WRITE_TIMING_VIEWS) 1

# Extract the routed wires with the kit's rules for this corner. A placed
# database, as CI writes views from, gets estimated wires and ideal clocks.
if {[info exists ::env(FLOW_PARASITICS)] && $::env(FLOW_PARASITICS) eq "estimate"} {
  read_constraints $::env(FLOW_SDC)
  set_corner_parasitics $corner
  estimate_parasitics -placement
} else {
  # The cut layers keep the platform's zero via resistance here, unlike the
  # ECO's and the final stage's extraction: views written with the kit's via
  # resistances moved the partition's arcs by about 1 ps, which moved the
  # top's placement, and run top-24's global routes then read -0.976 ns of
  # setup where run top-19's read +0.024 ns (Closure after the architecture
  # change, Top run 24).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/[dict get $corner_rules $corner]
  write_spef $views/${design}_$kit_corner.spef
  read_spef $views/${design}_$kit_corner.spef
  puts "views: $views/${design}_$kit_corner.spef"

  # Read the SDC once the wires are annotated, since the port budgets count
  # from the mean clock arrival of the built tree
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)

  # Read the parasitics again. The SDC's port budgets time the design, which
  # reduces each port net with the SDC's output load, and write_timing_model
  # would keep that load in every clock-to-output arc on top of the load that
  # the integrator adds.
  read_spef $views/${design}_$kit_corner.spef
}

# Write the timing model. Each corner runs in a session of its own, because
# with several corners loaded every model gets the slow clock-to-output.
write_timing_model -library_name ${design}_$kit_corner -cell_name $design $views/${design}_$kit_corner.lib
puts "views: $views/${design}_$kit_corner.lib"

# Write the abstract once, with the typical corner
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
