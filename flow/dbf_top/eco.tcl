# dbf_top ECO on the routed database
#
# Repairs what the extracted routes still break: slew and capacitance, then
# setup at the slow corner and hold at the fast one. A database that breaks
# nothing passes through unchanged. The stage fails if the repair leaves the
# extracted slack worse than it found it, since run top-10's ECO made setup
# worse (-4.33 ns) by a clkbuf_1 ahead of a wire across the partition column.

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# Give the repairs wire estimates for the nets that they change
set_corner_parasitics {slow fast}
set reports $::env(FLOW_REPORTS)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Extract each corner in a session of its own and annotate this one
# Extraction in this session would drop the detailed router's patches from
# the wires, and the detailed router then stops on them (DRT-1010).
proc annotate {db spef} {
  exec env FLOW_IN=$db FLOW_SPEF=$spef openroad -no_init -no_splash -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef.$corner.spef
  }
}
set stem [file rootname $::env(FLOW_OUT)]
annotate $::env(FLOW_IN) ${stem}_input
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Worst setup and hold slack, and the slew and capacitance violations
proc measure {label} {
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts [format "eco: %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures capacitance]]
  return $figures
}
set found [measure "routed database, extracted"]

# Clock nets whose extracted edges break the flow's slew limit
# The split stays at the flow's limit less 0.1 ns. A split at 0.20 ns, the
# slow-corner equal of sign-off's 150 ps clock-pin limit at the typical
# corner, took 85 nets in run top-15 and left setup at -0.284 ns and hold at
# -0.052 ns, since the repair saw the split nets without their wires.
# Only leaf nets are split. A split of the register tree's root net moved the
# clock of a schedule clock gate 0.5 ns earlier and left setup at -0.534 ns
# (run top-15), so the upper levels keep their edges.
set clock_slew_limit 0.65
proc pin_slew {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  return [get_property $pin slew_max]
}
set slow_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match channel_* [$net getName]]} {
    continue
  }
  set worst 0
  set leaf 1
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_slew [$iterm getName]])}]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|dlybuf)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$worst > $clock_slew_limit && $leaf} {
    lappend slow_clock_nets [list $net $worst]
  }
}
puts [format "eco: %d leaf clock nets with edges over %.2f ns" [llength $slow_clock_nets] $clock_slew_limit]

# Clock nets whose edges at clock pins break the slow-corner equal of
# sign-off's 150 ps at the typical corner
# Run top-16's clock tree stage split its slow leaf nets behind clkbuf_8s,
# and put a lone flop's buffer midway to it. Routed, 58 clock pins of 12 such
# nets stood over 150 ps at the typical corner (clock_slew_186: a clkbuf_8
# 0.19 pF from its one flop, 412 ps). The driver of each such net is sized up
# to clkbuf_16, and a buffer that drives one clock pin stands beside it. A
# stronger driver clocks its pins a little earlier; the setup and hold repair
# below sees that.
set clock_pin_limit 0.20
set sharpen {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match channel_* [$net getName]]} {
    continue
  }
  set worst 0
  set clock_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [$iterm getName]
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend clock_pins $iterm
      set worst [expr {max($worst, [pin_slew $name])}]
    }
  }
  set driver [$net getFirstOutput]
  if {$worst > $clock_pin_limit && $driver ne "NULL"
      && [regexp {__(clkbuf|buf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    lappend sharpen [list [$driver getInst] $clock_pins $worst]
  }
}
puts [format "eco: %d clock nets with edges over %.2f ns at clock pins" [llength $sharpen] $clock_pin_limit]
if {[dict get $found setup] >= 0 && [dict get $found hold] >= 0.1 && [llength $sharpen] == 0
    && [dict get $found slew] == 0 && [dict get $found capacitance] == 0 && [llength $slow_clock_nets] == 0} {
  puts "eco: nothing to repair"
  write_db $::env(FLOW_OUT)
  exit
}
report_check_types -max_slew -max_capacitance -violators

# Keep the repair off the nets that cross the partition column
# Each runs from a buf_16 at one mouth of its channel to a buf_8 at the other,
# and no cell can stand in between.
set held 0
foreach net [$block getNets] {
  if {[string match channel_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
    incr held
  }
}
puts "eco: $held channel nets held"

# Note every cell's place and master, to find what the repair touches
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Split every clock net whose extracted edges break the slew limit
# The global router ran some clock nets of the register tree through the
# crowded west mouth of the bands on four to five times their Steiner length
# (run top-14: 1.25 ns at the leaf buffers' inputs), and repair_design never
# touches a clock net. Each load group of such a net gets a buf_16 midway
# from the driver, and the new, shorter nets are routed afresh.
proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
proc distance {load point} {
  return [expr {abs([lindex $load 1] - [lindex $point 0]) + abs([lindex $load 2] - [lindex $point 1])}]
}
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set splits 0
foreach slow_net $slow_clock_nets {
  lassign $slow_net net worst
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }

  # Two groups, seeded by the two loads farthest apart
  set seeds [list [lindex $loads 0] [lindex $loads 0]]
  set farthest -1
  foreach first $loads {
    foreach second $loads {
      set apart [distance $first [lrange $second 1 2]]
      if {$apart > $farthest} {
        set farthest $apart
        set seeds [list $first $second]
      }
    }
  }
  set centers [list [lrange [lindex $seeds 0] 1 2] [lrange [lindex $seeds 1] 1 2]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set groups [list {} {}]
    foreach load $loads {
      set side [expr {[distance $load [lindex $centers 0]] <= [distance $load [lindex $centers 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $load]]
    }
    foreach side {0 1} {
      if {[llength [lindex $groups $side]] > 0} {
        lset centers $side [centroid [lindex $groups $side]]
      }
    }
  }
  puts [format "eco: clock net %s, %.2f ns edges, split into groups of %d and %d" [$net getName] $worst \
    [llength [lindex $groups 0]] [llength [lindex $groups 1]]]
  foreach group $groups center $centers {
    if {[llength $group] == 0} {
      continue
    }
    set name clock_split_[incr splits]
    set buffer [odb::dbInst_create $block $split_master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int(([lindex $center 0] + [lindex $driver 0]) / 2)}] \
      [expr {int(([lindex $center 1] + [lindex $driver 1]) / 2)}]
    $buffer setPlacementStatus PLACED
  }
}
set sized 0
set moved 0
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach entry $sharpen {
  lassign $entry driver clock_pins worst
  if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    $driver swapMaster $strong
    incr sized
  }
  if {[llength $clock_pins] == 1} {
    lassign [[lindex $clock_pins 0] getAvgXY] - x y
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
  puts [format "eco: %s drives %d clock pins at up to %.3f ns" [$driver getName] [llength $clock_pins] $worst]
}
puts "eco: $sized clock drivers sized up to clkbuf_16, $moved moved beside their one clock pin"
global_connect
puts "eco: $splits clock buffers added"
# Repair setup and hold after the clock edits, which move clock arrivals
# A stronger clock driver clocks its pins earlier: run top-16's ECO sized 36
# leaf drivers up and ended at -0.007 ns of setup, since it repaired setup
# only when the routed database broke it.
# repair_design is not run here. Its long-wire buffers are placed on
# estimated wires, and on run top-16's routed database it took the slew
# violations from 17 (16 of them on the clock tree, which it never touches)
# to 32 and one capacitance violation, with clkbuf_2s driving 600 to 700 um
# around an SRAM (up to 2.10 ns); the stage reports what is left instead.
if {[dict get $found setup] < 0.05 || [llength $sharpen] > 0 || $splits > 0} {
  repair_timing -setup -setup_margin 0.05
}
# Hold is repaired with 0.1 ns in hand: run top-16's ECO left +0.044 ns at
# ff on its own extraction and sign-off read +0.045 ns, but the flat timing
# over both levels read -0.022 ns at a scan input of u_power_acc, 0.066 ns
# below the stage on the same path.
if {[dict get $found hold] < 0.1 || [llength $sharpen] > 0 || $splits > 0} {
  repair_timing -hold -hold_margin 0.1
}

# Keep cells off the partitions' side edges
# The partitions' met1 obstructions reach their edges, and the router put met1
# within 0.14 um of them at the pins of flops that abut the east edge (54 met1
# spacing violations of run top-15, x 2,340 um, y 1,828 to 1,897 um). Cells
# within two sites of a side edge are moved out behind a hard blockage, which
# stays until the rows are filled again.
set edge_gap [ord::microns_to_dbu 0.92]
set edge_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbf_beam"} {
    continue
  }
  set box [$inst getBBox]
  lappend edge_blockages [list [expr {[$box xMin] - $edge_gap}] [$box yMin] [$box xMin] [$box yMax] -1] \
    [list [$box xMax] [$box yMin] [expr {[$box xMax] + $edge_gap}] [$box yMax] 1]
}
set edge_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach edge $edge_blockages {
    lassign $edge x1 y1 x2 y2 side
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $side * $edge_gap}] $y
      lappend edge_cells $inst
      break
    }
  }
}
set edge_blocks [lmap edge $edge_blockages {odb::dbBlockage_create $block {*}[lrange $edge 0 3]}]
puts "eco: [llength $edge_cells] cells moved off the partitions' side edges"

# Move only new, resized and edge cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edge_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr new_cells
  }
}
puts "eco: $new_cells cells added, wires taken off [dict size $touched] nets"

# Route the touched nets again
global_route -end_incremental
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 20]
detailed_route {*}$route_args

# Put a diode beside every pin that the new routes leave over the antenna
# rule, at most twice, as the route stage does
proc violating_pins {report} {
  set pins {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match "*VIOLATED*" $line] && [info exists current]} {
      dict set pins $current 1
    }
  }
  close $in
  return [dict keys $pins]
}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
set pin_buffers 0
set channel_nets [get_nets -quiet channel_*]
# A pin that still breaks the rule after its first diode gets a buffer beside
# it, which takes the long wire on its own gate. Run top-16's first ECO left
# three nets over after two rounds of one diode each (a met5 wire into
# u_align_b's din0[2] at a ratio of 10,542 against 4,721), and a second left
# three after four rounds of one to four diodes (place9892/A on met3 at
# 1,210 against 400, wire12972/A on met1 at 604 against 400); sign-off
# failed them.
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas_$round.log]
  puts "eco: $violations antenna violations before round $round"
  if {$violations == 0} {
    break
  }
  unset_dont_touch $channel_nets
  global_route -start_incremental
  array unset new_diode
  foreach pin [violating_pins $reports/eco_antennas_$round.log] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 178 "antenna report names $pin, which is no pin of the design"
    }
    lassign [$iterm getAvgXY] - x y

    # A macro's input takes the assumed gate area of 0.06 um2, and four
    # diodes still left a long wire into u_align_b's din0[14] at a ratio of
    # 16,086 against 4,895 (run top-16). A buf_8 beside the pin takes the
    # long wire on its own gate (0.74 um2) and drives the pin over a short
    # one. A cell's pin gets the buffer from the second round on.
    if {[[[$iterm getInst] getMaster] isBlock] || $round >= 2} {
      set net [$iterm getNet]
      incr pin_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] eco_pin_buffer_$pin_buffers]
      set output [odb::dbNet_create $block eco_pin_$pin_buffers]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set new_diode([$buffer getName]) 1
      continue
    }
    set diode [odb::dbInst_create $block $diode_master eco_diode_[incr diodes]]
    [$diode findITerm DIODE] connect [$iterm getNet]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    set new_diode([$diode getName]) 1
  }
  global_connect
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [$inst getLocation]
  }
  detailed_placement

  # Take the wires off the nets of the diodes and of every cell that moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists new_diode($name)] || $placed($name) ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires taken off [dict size $touched] nets for round $round"
  global_route -end_incremental -allow_congestion
  set_dont_touch $channel_nets
  detailed_route {*}$route_args
}
puts "eco: $diodes antenna diodes and $pin_buffers buffers beside pins placed"
set violations [check_antennas -report_file $reports/eco_antennas.log]
puts "eco: $violations antenna violations left"

# Fill the rows again and connect the supplies
# The edge blockages go first, since the wells need the fill beside the edges.
foreach blockage $edge_blocks {
  odb::dbBlockage_destroy $blockage
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 172 "$violations placement violations after the ECO"
}
write_db $::env(FLOW_OUT)

# Judge the result on its own extraction
annotate $::env(FLOW_OUT) ${stem}_output
set result [measure "after the ECO, extracted"]
foreach {key worse} {setup 0.02 hold 0.02} {
  if {[dict get $result $key] < min(0, [dict get $found $key] - $worse)} {
    file rename -force $::env(FLOW_OUT) ${stem}_worse.odb
    utl::error FLW 173 "the ECO left $key slack worse: [dict get $found $key] ns before, [dict get $result $key] ns after"
  }
}
