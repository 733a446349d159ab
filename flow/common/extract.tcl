# Parasitic extraction of a routed database

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)

source flow/common/via_resistance.tcl

# Extract each corner with the kit's rules
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
set corners [expr {[info exists ::env(FLOW_EXTRACT_CORNERS)] ? $::env(FLOW_EXTRACT_CORNERS) : {slow fast}}]
foreach corner $corners {
  extract_parasitics -ext_model_file $rules_dir/[dict get $corner_rules $corner]
  write_spef $::env(FLOW_SPEF).$corner.spef
  puts "extract: wrote $::env(FLOW_SPEF).$corner.spef"
}
