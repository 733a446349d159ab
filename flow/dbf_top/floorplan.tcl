# Top floorplan

# Read the netlist
source flow/common/corners.tcl
read_corner_libraries slow
set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_IN)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Round a coordinate to a track pitch
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc place_instance {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %-24s %-4s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_pattern named $name_pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Die, core and tracks
puts "die $::env(DIE_AREA), core $::env(CORE_AREA)"
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $platform/make_tracks.tcl

# Snap the PLL and the partitions to the met3 pitch in y, so that the pins on their
# east and west edges stay on the top's tracks.
set pin_pitch [expr {[[$tech findLayer $::env(PIN_LAYER_H)] getPitchY] / double([$tech getDbUnitsPerMicron])}]

# PLL in the southwest corner
set pll [find_macros dbf_pll u_pll]
place_instance $pll 25.0 [snap 25.0 $pin_pitch] R0

# Partitions in one column, beam0 in the south
set channel $::env(CHANNEL_WIDTH)
set beams [find_macros dbf_beam u_beam*]
set beam_height [microns [[[lindex $beams 0] getMaster] getHeight]]
set beam_step [expr {floor(($beam_height + $channel) / $pin_pitch) * $pin_pitch}]
set beam_y [snap 20.0 $pin_pitch]
foreach beam $beams {
  place_instance $beam $::env(BEAM_X) $beam_y R0
  set beam_y [expr {$beam_y + $beam_step}]
}

# Alignment SRAMs in the west column, port 1 facing the band between them
# Put each SRAM's top edge 0.8 um above a multiple of 6.9 um: its met4 pins routed
# there on this kit, where other offsets overflowed.
proc sram_top {top} {
  return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}
set align_a [find_macros sky130_sram_1kbyte_* u_align_a*]
set align_b [find_macros sky130_sram_1kbyte_* u_align_b*]
set sram_height [microns [[$align_a getMaster] getHeight]]
set top_a [sram_top [expr {$::env(ALIGN_A_Y) + $sram_height}]]
set top_b [sram_top [expr {$::env(ALIGN_B_Y) + $sram_height}]]
place_instance $align_a 40.0 [expr {$top_a - $sram_height}] R0
place_instance $align_b 40.0 [expr {$top_b - $sram_height}] MX

# Coefficient SRAMs in the middle column, each in the north part of its
# partition's row, so that its port-0 pins on the south side face the row
# band that runs from the west column to the partition's west pins
set coefs [find_macros sky130_sram_2kbyte_* u_coef*]
if {[llength $coefs] != [llength $beams]} {
  error "[llength $coefs] coefficient SRAMs for [llength $beams] partitions"
}
set coef_height [microns [[[lindex $coefs 0] getMaster] getHeight]]
set coef_halo $::env(SRAM_HALO)
set coef_tie_halo $::env(COEF_TIE_HALO)
foreach coef $coefs beam $beams {
  set beam_box [$beam getBBox]
  set top [sram_top [expr {[microns [$beam_box yMax]] + $channel / 2.0 - $coef_tie_halo}]]
  place_instance $coef $::env(COEF_X) [expr {$top - $coef_height}] R0
  set band [expr {$top - $coef_height - $coef_halo - ([microns [$beam_box yMin]] - $channel / 2.0)}]
  puts [format "%s: row band %.1f um high under it" [$coef getName] $band]
  if {$band < 120.0} {
    error "row band under [$coef getName] is [format %.1f $band] um, under 120 um"
  }
}

# Macro halos
set pll_halo [um $::env(PLL_HALO)]
odb::dbBox_create $pll $pll_halo $pll_halo $pll_halo $pll_halo
# Keep no rows east of the alignment SRAMs but a strip along the west
# column's east edge. Rows there take the schedule table, and the nets that
# pass the SRAMs then have no tracks (run top-6, 9,617 overflow).
set sram_halo [um $::env(SRAM_HALO)]
set strip_x [expr {[um $::env(WEST_X)] - [um $::env(SRAM_STRIP_ROWS)]}]
foreach sram [list $align_a $align_b] {
  set east_halo [expr {$strip_x - [[$sram getBBox] xMax]}]
  odb::dbBox_create $sram $sram_halo $sram_halo $east_halo $sram_halo
  puts [format "%s: rows kept from x %.1f um east of it" [$sram getName] [microns $strip_x]]
}
# Leave a wider halo on the north and east sides of the coefficient SRAMs,
# where the tie wires of their deselected port 1 reach the pins. The north
# halo reaches the middle of the channel above, where the next row band
# starts, so that no strip of rows is left above the SRAM without a strap.
set tie_halo [um $coef_tie_halo]
foreach coef $coefs beam $beams {
  set band_line [expr {[[$beam getBBox] yMax] + [um [expr {$channel / 2.0}]]}]
  set north_halo [expr {max($tie_halo, $band_line - [[$coef getBBox] yMax])}]
  odb::dbBox_create $coef $sram_halo $sram_halo $tie_halo $north_halo
}

# Keep the global placer out of the row strips beside the coefficient SRAMs
# The strips between the west column and the SRAMs and between the SRAMs and
# the partitions carry the wires from band to band. Run top-12 placed the
# shared logic there at 50% of the rows, and global routing overflowed where
# that strip meets band 2 (197 tracks, GRT-0116). The blockages are soft, so
# the clock tree's and the repairs' buffers may still stand there. They leave
# out the bands, the channels between the partitions and the band between
# the alignment SRAMs, where the strips join the logic.
set west_band_y1 [expr {[[$align_a getBBox] yMax] + $sram_halo}]
set west_band_y2 [expr {[[$align_b getBBox] yMin] - $sram_halo}]
proc soft_blockage {x1 y1 x2 y2} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create $::block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "soft blockage (%.2f, %.2f) to (%.2f, %.2f)" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}
set soft 0
foreach coef $coefs beam $beams {
  set box [$coef getBBox]
  set y1 [expr {[$box yMin] - $sram_halo}]
  set y2 [expr {min([[$beam getBBox] yMax] + [um [expr {$channel / 2.0}]], [$box yMax] + $tie_halo)}]
  set west_x1 $strip_x
  set west_x2 [expr {[$box xMin] - $sram_halo}]
  set east_x1 [expr {[$box xMax] + $tie_halo}]
  set east_x2 [[$beam getBBox] xMin]
  # The west strip stays open level with the band between the alignment SRAMs
  foreach {a b} [list $y1 [expr {min($y2, $west_band_y1)}] [expr {max($y1, $west_band_y2)}] $y2] {
    soft_blockage $west_x1 $a $west_x2 $b
  }
  # The east strip stays open level with the channel above the partition
  soft_blockage $east_x1 $y1 $east_x2 [expr {min($y2, [[$beam getBBox] yMax])}]
}
# The strip between the west edge and each alignment SRAM ends at the die's
# edge, so its cells reach the rest only across the SRAM. A trial global
# route of the first placement with the blockages above found 900 of its
# 1,045 tracks of overflow there, over u_align_a, from input and calibration
# cells placed in that strip.
set core [$block getCoreArea]
foreach sram [list $align_a $align_b] {
  set box [$sram getBBox]
  soft_blockage [$core xMin] [expr {[$box yMin] - $sram_halo}] [expr {[$box xMin] - $sram_halo}] [expr {[$box yMax] + $sram_halo}]
}
puts "soft blockages: [llength [$block getBlockages]]"

# Give the partitions a halo of half a channel above and below, so that no
# row runs through a channel or past the column's ends, and of two sites on
# their west and east sides. Rows cut flush with a side edge left the first
# row's met1 rail 0.13 um from a met1 shape inside u_beam1 and u_beam3, against
# the 0.14 um of rule m1.2 (runs top-14 and top-15, two markers each), and
# cells in the last sites broke met1 spacing there (54 router violations of
# run top-15).
set half_channel [um [expr {$channel / 2.0}]]
set side_halo [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach beam $beams {
  odb::dbBox_create $beam $side_halo $half_channel $side_halo $half_channel
}

# Rows in the west column, the row bands and the east strip
cut_rows
set column_x1 [[[lindex $beams 0] getBBox] xMin]
set column_x2 [[[lindex $beams 0] getBBox] xMax]
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  if {[$box xMax] > $column_x1 && [$box xMin] < $column_x2} {
    error "row [$row getName] crosses the partition column at y [microns [$box yMin]]"
  }
}
puts "rows: [llength $rows], none in the partition column"

# Routing blockages over the PLL halo
proc obstruct {layer x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2
  }
}

set pll_box [$pll getBBox]
set px1 [$pll_box xMin]
set py1 [$pll_box yMin]
set px2 [$pll_box xMax]
set py2 [$pll_box yMax]
set hx1 [expr {max(0, $px1 - $pll_halo)}]
set hy1 [expr {max(0, $py1 - $pll_halo)}]
set hx2 [expr {$px2 + $pll_halo}]
set hy2 [expr {$py2 + $pll_halo}]

# Collect the PLL's signal pin shapes and the x spans of its supply pins
set signal_shapes {}
set supply_spans {}
foreach iterm [$pll getITerms] {
  set type [[$iterm getMTerm] getSigType]
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {$type in {POWER GROUND}} {
      lappend supply_spans [list [$layer getName] [$box xMin] [$box xMax]]
    } else {
      lappend signal_shapes [list [$layer getName] [$box yMin] [$box yMax]]
    }
  }
}

# Routing layers of the flow
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend routing_layers $layer
  }
}
# Block the halo on every routing layer, but for a corridor two pitches either
# side of each signal pin on the pin's own layer, so that each PLL net crosses
# the halo in one straight wire.
foreach layer $routing_layers {
  set name [$layer getName]
  set margin [expr {[$layer getPitch] * 2}]

  # north and west sides
  obstruct $layer $hx1 $py2 $hx2 $hy2
  obstruct $layer $hx1 $py1 $px1 $py2

  # south side, open where the PLL supply wires leave for the south pins
  set x $hx1
  foreach span [lsort -integer -index 1 [lsearch -all -inline -index 0 $supply_spans $name]] {
    obstruct $layer $x $hy1 [lindex $span 1] $py1
    set x [lindex $span 2]
  }
  obstruct $layer $x $hy1 $hx2 $py1

  # east side, open in front of the signal pins
  set y $py1
  foreach shape [lsort -integer -index 1 [lsearch -all -inline -index 0 $signal_shapes $name]] {
    set centre [expr {([lindex $shape 1] + [lindex $shape 2]) / 2}]
    obstruct $layer $px2 $y $hx2 [expr {$centre - $margin}]
    set y [expr {$centre + $margin}]
  }
  obstruct $layer $px2 $y $hx2 $py2
}
puts "PLL halo: [llength [$block getObstructions]] routing blockages"

# Pins
set die [$block getDieArea]
set h_layer [$tech findLayer $::env(PIN_LAYER_H)]
set v_layer [$tech findLayer $::env(PIN_LAYER_V)]
set h_pitch [$h_layer getPitchY]
set v_pitch [$v_layer getPitchX]
set h_offset [$h_layer getOffset]
set v_offset [$v_layer getOffset]
array set taken {}

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

# Place one pin on an edge at the free track nearest to a coordinate
proc place_edge_pin {name edge coordinate} {
  if {$edge in {west east}} {
    set pitch $::h_pitch
    set offset $::h_offset
    set layer $::env(PIN_LAYER_H)
  } else {
    set pitch $::v_pitch
    set offset $::v_offset
    set layer $::env(PIN_LAYER_V)
  }
  set track [expr {round(([um $coordinate] - $offset) / double($pitch))}]
  set step 0
  while {[info exists ::taken($edge,$track)]} {
    incr step
    set track [expr {$step % 2 ? $track + $step : $track - $step}]
  }
  foreach t [list [expr {$track - 1}] $track [expr {$track + 1}]] {
    set ::taken($edge,$t) $name
  }
  set position [microns [expr {$offset + $track * $pitch}]]
  switch $edge {
    west  { set location [list 0.6 $position] ; set size {1.2 0.3} }
    east  { set location [list [expr {[microns [$::die xMax]] - 0.6}] $position] ; set size {1.2 0.3} }
    south { set location [list $position 0.6] ; set size {0.3 1.2} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  return $position
}

# Place a group of pins, centred on a coordinate, a given number of tracks apart
proc place_pin_group {names edge centre spacing} {
  set pitch [microns [expr {$edge in {west east} ? $::h_pitch : $::v_pitch}]]
  set span [expr {([llength $names] - 1) * $spacing * $pitch}]
  set position [expr {$centre - $span / 2.0}]
  foreach name $names {
    place_edge_pin $name $edge $position
    set position [expr {$position + $spacing * $pitch}]
  }
  puts [format "pins: %3d on the %s edge from %.1f to %.1f um" [llength $names] $edge [expr {$centre - $span / 2.0}] [expr {$centre + $span / 2.0}]]
}

# Beam outputs level with each partition's own beam pins
set k 0
foreach beam $beams {
  set count 0
  foreach iterm [$beam getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^beam_(valid|data)(\[(\d+)\])?$} $pin -> kind - bit]} {
      continue
    }
    set port [expr {$kind eq "valid" ? "beam_valid\[$k\]" : "beam_data\[[expr {24 * $k + $bit}]\]"}]
    set box [$iterm getBBox]
    place_edge_pin $port east [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr count
  }
  puts "pins: $count beam outputs of [$beam getName] on the east edge"
  incr k
}

# Command and response streams around the beam2-beam3 channel
set channel_centre [microns [expr {([[[lindex $beams 2] getBBox] yMax] + [[[lindex $beams 3] getBBox] yMin]) / 2}]]
place_pin_group [concat [bus_bits cmd_*] [bus_bits rsp_*]] east $channel_centre 3

# Element stream in the middle of the west edge, level with the band between the alignment SRAMs
set band_centre [microns [expr {([[$align_a getBBox] yMax] + [[$align_b getBBox] yMin]) / 2}]]
place_pin_group [bus_bits elem_*] west $band_centre 4

# Clocks, resets and test pins on the south edge, just east of the PLL halo
set south_pins [concat ref_clk ref_rst_n test_clk core_rst_n core_clk_out test_mode scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
set south_start [expr {[microns $hx2] + 5.0}]
set spacing 4
set south_centre [expr {$south_start + ([llength $south_pins] - 1) * $spacing * [microns $v_pitch] / 2.0}]
place_pin_group $south_pins south $south_centre $spacing

# Every signal pin must be placed by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins left unplaced: $unplaced"
}

# Split the shared tie cells so that every load gets its own
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

write_db $::env(FLOW_OUT)
