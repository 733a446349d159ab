# dbf_beam netlist for LVS

read_db $::env(FLOW_IN)

# Write the netlist with the kit's subcircuits for the pin order
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_spice $kit/sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice
write_cdl -masters [list $kit/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice $sram_spice] $::env(FLOW_OUT)

# Append the SRAM as an empty subcircuit
# LVS takes the kit's SRAM as a black box and compares only its pins, but the
# netlist must still define it.
set in [open $sram_spice]
set header ""
while {[gets $in line] >= 0} {
  if {[string match -nocase ".subckt sky130_sram_2kbyte_1rw1r_32x512_8 *" $line]} {
    set header $line
    break
  }
}
close $in
if {$header eq ""} {
  error "no subcircuit sky130_sram_2kbyte_1rw1r_32x512_8 in $sram_spice"
}
set out [open $::env(FLOW_OUT) a]
puts $out "\n$header\n.ENDS"
close $out
puts "cdl: wrote $::env(FLOW_OUT)"
