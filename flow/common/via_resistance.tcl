# Via resistances for the extraction of a routed database
# Sourced after the database is read, ahead of extract_parasitics, by the
# ECO's extraction, the final stage and the timing views of both levels, so
# that all of them read the routed wires as sign-off does.

# Give the cut layers the kit's via resistances
# The platform's technology LEF states none, so the extraction counted every
# via as a short. The kit's nominal technology LEF states them (mcon 9.3
# ohms, via 4.5, via2 and via3 3.41, via4 0.38). Without them the ECO read
# the worst setup slack of run top-19 at -0.069 ns where sign-off read
# +0.061 ns, and that of run top-20 at +0.004 ns where sign-off read
# -0.015 ns.
set kit_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set in [open $kit_lef]
set layer ""
set cuts {}
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $in
set tech [ord::get_db_tech]
foreach cut {mcon via via2 via3 via4} {
  if {![dict exists $cuts $cut] || [$tech findLayer $cut] eq "NULL"} {
    utl::error FLW 190 "no resistance for cut layer $cut in $kit_lef"
  }
  [$tech findLayer $cut] setResistance [dict get $cuts $cut]
  puts [format "extract: %s %.2f ohms a cut" $cut [dict get $cuts $cut]]
}
