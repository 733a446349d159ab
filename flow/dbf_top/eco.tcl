# dbf_top ECO on the routed database
#
# Repairs what the extracted routes still break: slew and capacitance, then
# setup at the slow corner and hold at the fast one. A database that breaks
# nothing passes through unchanged. The stage fails if the repair leaves the
# extracted slack worse than it found it, since run top-10's ECO made setup
# worse (-4.33 ns) by a clkbuf_1 ahead of a wire across the partition column.

source flow/common/corners.tcl
read_corner_libraries {slow typical fast}
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# The stage runs in at most four rounds, each a session of its own on the
# database that the last one routed. Another round follows when the first
# put repeaters on upper clock nets, whose loads then get back their clock
# arrivals on the last round's extraction, or when a round left those
# arrivals shifted, or setup, hold or slew broken. Run top-29's third round
# still left setup and slew broken, so a fourth may follow.
set eco_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
puts "eco: round $eco_round"
# Cells and nets that a later round adds carry its number, as in eco_round_r2_1
set r [expr {$eco_round > 1 ? "_r$eco_round" : ""}]

# Give the repairs wire estimates for the nets that they change
# The typical corner is loaded for the lead of core_clk_out alone, which the
# port budgets bound at every corner.
set_corner_parasitics {slow typical fast}
set reports $::env(FLOW_REPORTS)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Extract each corner in a session of its own and annotate this one
# Extraction in this session would drop the detailed router's patches from
# the wires, and the detailed router then stops on them (DRT-1010).
proc annotate {db spef} {
  exec env FLOW_IN=$db FLOW_SPEF=$spef FLOW_EXTRACT_CORNERS=[list slow typical fast] \
    openroad -no_init -no_splash -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef.$corner.spef
  }
}
set stem [file rootname $::env(FLOW_OUT)]
set base $stem
set arrivals_file ${stem}_clock_arrivals.tcl
if {$eco_round > 1} {
  append stem _round$eco_round
}
annotate $::env(FLOW_IN) ${stem}_input

source flow/dbf_top/clock_arrivals.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Paths along a routed net's wire, and the sinks of a clock subtree
# A net's wire is decoded into its segments, the ends that meet are joined
# (a via joins two layers at one point), and the shortest path between two
# pins is walked by Dijkstra's method.

# The wire of a net as a graph: {"x,y" {{"x,y" length} ...}}
proc wire_graph {net} {
  set graph [dict create]
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set last ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set point "$x,$y"
    if {$last ne "" && $last ne $point} {
      lassign [split $last ,] x0 y0
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      dict lappend graph $last [list $point $length]
      dict lappend graph $point [list $last $length]
      lappend segments [list $x0 $y0 $x $y]
    } elseif {![dict exists $graph $point]} {
      dict set graph $point {}
    }
    set last $point
  }
  # A path may start or end inside another path's segment, with no point in
  # common (run top-23's trunk net clock_trunk_u_beam2_out): join such a
  # point to both ends of the segment
  foreach node [dict keys $graph] {
    lassign [split $node ,] x y
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        foreach end [list "$x0,$y0" "$x1,$y1"] {
          lassign [split $end ,] xe ye
          set length [expr {abs($x - $xe) + abs($y - $ye)}]
          dict lappend graph $node [list $end $length]
          dict lappend graph $end [list $node $length]
        }
      }
    }
  }
  return $graph
}

# The point of the graph nearest to (x, y)
proc wire_node {graph x y} {
  set best ""
  set best_distance 1e18
  foreach node [dict keys $graph] {
    lassign [split $node ,] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# The shortest path between two points of the graph, as a list of points,
# or an empty list if they don't meet
proc wire_path {graph from to} {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open] > 0} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {$best eq $to} {
      break
    }
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set d [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
      } elseif {$d >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $d
      dict set previous $next $best
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

proc wire_path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [split [lindex $path [expr {$i - 1}]] ,] x0 y0
    lassign [split [lindex $path $i] ,] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# The point at a fraction of a path's length
proc wire_path_point {path fraction} {
  set goal [expr {$fraction * [wire_path_length $path]}]
  set walked 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [split [lindex $path [expr {$i - 1}]] ,] x0 y0
    lassign [split [lindex $path $i] ,] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$step > 0 && $walked + $step >= $goal} {
      set t [expr {($goal - $walked) / double($step)}]
      return [list [expr {int($x0 + $t * ($x1 - $x0))}] [expr {int($y0 + $t * ($y1 - $y0))}]]
    }
    incr walked $step
  }
  return [split [lindex $path end] ,]
}

# The routed path from a net's driver to each of its loads, as a list of
# {load path}; a load that the decoded wire doesn't join comes last, with
# an empty path
proc load_paths {net} {
  set graph [wire_graph $net]
  lassign [[$net getFirstOutput] getAvgXY] - x y
  set from [wire_node $graph $x $y]
  set paths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set path [wire_path $graph $from [wire_node $graph $x $y]]
    lappend paths [list $iterm $path]
    if {[llength $path] == 0} {
      break
    }
  }
  return $paths
}

# The clock sinks below a cell of the clock tree: the clock pins of
# registers, clock gates and macros, through buffers, inverters and gates
proc clock_sinks {inst} {
  set sinks {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach output [$current getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set drives_clock 0
        foreach next [$load getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "CLOCK"} {
            set drives_clock 1
          }
        }
        if {[string match *__sdlclkp_* [[$load getMaster] getName]]} {
          lappend sinks [$iterm getName]
        }
        if {$drives_clock} {
          lappend todo $load
        } else {
          lappend sinks [$iterm getName]
        }
      }
    }
  }
  return $sinks
}

# Worst setup and hold slack, and the slew and capacitance violations
proc measure_file_read {text} {
  return [dict create {*}$text]
}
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

# Read clock arrivals with the path exceptions through pins off
# (clock_arrivals.tcl), until the SDC is read again after the clock edits
exceptions_off

# Each partition's flops against the top's mean
# A partition's flops stand at its clk pin's arrival plus its insertion by
# its timing view; the gap is the top's mean less that, at each corner, so a
# positive gap is an early partition (see the alignment below).
proc partition_gaps {} {
  set means [sampled_register_mean 8]
  set gaps {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "dbf_beam"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    dict for {corner time} [clock_arrivals_at $pin] {
      set flops [expr {$time + [view_insertion $corner]}]
      set mean [dict get $means $corner]
      dict set gaps [$inst getName] $corner [list [expr {$mean - $flops}] $flops $mean]
    }
  }
  return $gaps
}
proc report_gaps {gaps label} {
  dict for {name corners} $gaps {
    lassign [dict get $corners slow] gap_slow flops_slow mean_slow
    lassign [dict get $corners fast] gap_fast flops_fast mean_fast
    puts [format "eco: %s %s: flops at %.3f ns by its view at ss against the top's mean %.3f ns (%+.3f), %.3f against %.3f ns at ff (%+.3f)" \
      $name $label $flops_slow $mean_slow $gap_slow $flops_fast $mean_fast $gap_fast]
  }
}
set start_gaps [partition_gaps]
report_gaps $start_gaps "as routed"
if {$eco_round > 1} {
  set first [measure_file_read $::env(FLOW_ECO_FOUND)]
} else {
  set first $found
}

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
set upper_clock_nets {}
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
  } elseif {$worst > $clock_slew_limit && $eco_round == 1} {
    lappend upper_clock_nets [list $net $worst]
  }
}
puts [format "eco: %d leaf and %d upper clock nets with edges over %.2f ns" [llength $slow_clock_nets] \
  [llength $upper_clock_nets] $clock_slew_limit]

# Plan a repeater midway along each upper clock net's routed wire
# The global router ran the gated tree's root net of run top-19 (net11215,
# from a buf_16 beside the trunk to the register tree's pad chain in the band
# between u_coef1 and u_coef2) round the band's crowded west mouth, through
# the next band and back: 2,576 um of wire for 500 um between its pins, and
# 1.016 ns edges at ss. Its driver is a buf_16 already, and a split beside
# the driver leaves the whole wire on one buffer. The loads that lie farther
# along the wire than half of the longest path go behind a clkbuf_16 at that
# path's middle. The other loads then see a lighter driver and are clocked
# earlier: a shift of 0.3 ns of the gated tree's root alone took setup at a
# schedule clock gate's enable to -0.239 ns and hold at ff to -0.078 ns on
# run top-19's extraction. So the mean clock arrival below each load is
# noted here, and the second round gives it back.
proc mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$late / $count}] [expr {$early / $count}] $count]
}
set repeats {}
set noted {}
foreach upper $upper_clock_nets {
  lassign $upper net worst
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set paths {}
  set longest {}
  set joined 1
  foreach entry [load_paths $net] {
    lassign $entry iterm path
    if {[llength $path] == 0} {
      puts "eco: the decoded wire of [$net getName] doesn't join its driver to [$iterm getName], so no repeater is planned on it"
      set joined 0
      break
    }
    lappend paths [list $iterm [wire_path_length $path]]
    if {[llength $longest] == 0 || [wire_path_length $path] > [wire_path_length $longest]} {
      set longest $path
    }
  }
  if {!$joined} {
    continue
  }
  set half [expr {[wire_path_length $longest] / 2.0}]
  set far {}
  foreach entry $paths {
    lassign $entry iterm length
    if {$length > $half} {
      lappend far $iterm
    }
    # A dummy load of the tree builder (clkload*) has no clock sink below it
    set arrivals [mean_arrivals [clock_sinks [$iterm getInst]]]
    if {[llength $arrivals] > 0} {
      lappend noted [list [[$iterm getInst] getName] {*}$arrivals]
    }
  }
  lappend repeats [list $net $far [wire_path_point $longest 0.5]]
  puts [format "eco: clock net %s, %.2f ns edges, %.0f um of wire to its farthest load: %d loads behind a repeater at (%.1f, %.1f)" \
    [$net getName] $worst [ord::dbu_to_microns [wire_path_length $longest]] [llength $far] \
    {*}[lmap v [wire_path_point $longest 0.5] {ord::dbu_to_microns $v}]]
}
if {$eco_round == 1 && [llength $noted] > 0} {
  set out [open $arrivals_file w]
  puts $out "# Mean clock arrivals below the loads of the repeated clock nets, written by the ECO's first round"
  puts $out "# {load mean_late_ss mean_early_ff sinks}"
  puts $out "set noted_arrivals [list $noted]"
  close $out
} elseif {$eco_round == 1} {
  file delete -force $arrivals_file
}

# In the second round, the mean clock arrivals that the first round noted
set restore {}
if {$eco_round > 1 && [file exists $arrivals_file]} {
  source $arrivals_file
  set restore $noted_arrivals
}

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
    && [dict get $found slew] == 0 && [dict get $found capacitance] == 0 && [llength $slow_clock_nets] == 0
    && [llength $repeats] == 0 && [llength $restore] == 0} {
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
  if {[string match channel_* [$net getName]] || [string match eco_round*_near [$net getName]]} {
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
    set name clock_split${r}_[incr splits]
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
# Put the planned repeaters on the upper clock nets
set repeaters 0
foreach repeat $repeats {
  lassign $repeat net far point
  set name clock_repeat${r}_[incr repeaters]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
}
puts "eco: $repeaters repeaters put on upper clock nets"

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

# Buffer the signal nets whose long wires run round an obstruction
# The global-route stage's repair buffers long nets on estimated wires, and
# may stand a buffer over a partition or an SRAM, which legalization then
# moves off it. In run top-19 three buf_16s drove 0.82 to 0.86 ns edges at
# ss over such wires: wire12191/A round u_coef2, and wire12459/A and
# wire12861/A across u_beam2 and u_beam1. A load over the limit less 0.1 ns
# whose driver stands on the other side of the partition column gets a
# buf_16 at each mouth of the column, level with the driver, as a channel
# stretch has; one that lies beyond an SRAM from its driver, within the
# SRAM's width, gets a buf_16 past the SRAM's nearer end on its side, as the
# clock tree stage does for clock loads.
set signal_slew_limit 0.65
set column_x1 1e12
set column_x2 0
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dbf_beam"} {
    set column_x1 [expr {min($column_x1, [[$inst getBBox] xMin])}]
    set column_x2 [expr {max($column_x2, [[$inst getBBox] xMax])}]
  } elseif {[string match sky130_sram_* $master]} {
    lappend sram_boxes [$inst getBBox]
  }
}
proc sram_across {xd yd xl yl} {
  foreach box $::sram_boxes {
    if {min($xd, $xl) >= [$box xMin] && max($xd, $xl) <= [$box xMax]
        && min($yd, $yl) < [$box yMin] && max($yd, $yl) > [$box yMax]} {
      return $box
    }
  }
  return ""
}
set round_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
# A new buffer NAME_buffer at a point, driven from a net, with the loads
# on its output net NAME
proc buffer_loads {master name net loads point} {
  set buffer [odb::dbInst_create $::block $master ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set mouth [ord::microns_to_dbu 12]
set beyond [ord::microns_to_dbu 25]
set round_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match channel_* [$net getName]]
      || [string match eco_round*_near [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - xd yd
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [pin_slew [$iterm getName]] <= $signal_slew_limit} {
      continue
    }
    lassign [$iterm getAvgXY] - xl yl
    if {$xd < $column_x1 && $xl > $column_x2} {
      dict lappend groups [list [expr {$column_x2 + $mouth}] $yd [expr {$column_x1 - $mouth}]] $iterm
    } elseif {$xd > $column_x2 && $xl < $column_x1} {
      dict lappend groups [list [expr {$column_x1 - $mouth}] $yd [expr {$column_x2 + $mouth}]] $iterm
    } else {
      set box [sram_across $xd $yd $xl $yl]
      if {$box eq ""} {
        continue
      }
      set x [expr {$xl - [$box xMin] + $xd - [$box xMin] < [$box xMax] - $xl + [$box xMax] - $xd ?
        [$box xMin] - $beyond : [$box xMax] + $beyond}]
      set y [expr {$yd > [$box yMax] ? [$box yMin] - $beyond : [$box yMax] + $beyond}]
      dict lappend groups [list $x $y] $iterm
    }
  }
  dict for {place loads} $groups {
    # Take along the antenna diodes that stand beside the moved loads
    foreach iterm [$net getITerms] {
      if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $loads $iterm] < 0} {
        lassign [$iterm getAvgXY] - xi yi
        foreach load $loads {
          lassign [$load getAvgXY] - xl yl
          if {abs($xi - $xl) + abs($yi - $yl) < [ord::microns_to_dbu 30]} {
            lappend loads $iterm
            break
          }
        }
      }
    }
    set name eco_round${r}_[incr round_buffers]
    set buffer [buffer_loads $round_master $name $net $loads $place]
    puts [format "eco: %s: %d loads behind %s at (%.1f, %.1f)" [$net getName] [llength $loads] ${name}_buffer \
      [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]]
    # A net across the column gets a second buf_16 at the near mouth, so
    # that the stretch across runs from mouth to mouth; a far buffer alone
    # left 1,180 to 1,420 um from drivers in the band to the far mouth and
    # 0.75 to 0.81 ns edges at ss in a trial on run top-19
    if {[llength $place] == 3} {
      set near [odb::dbInst_create $block $round_master ${name}_near_buffer]
      set stretch [odb::dbNet_create $block ${name}_near]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $stretch
      [$near findITerm A] connect $net
      [$near findITerm X] connect $stretch
      $near setLocation [expr {int([lindex $place 2])}] [expr {int([lindex $place 1])}]
      $near setPlacementStatus PLACED
      incr round_buffers
    }
  }
}
global_connect
puts "eco: $round_buffers buffers put ahead of signal loads beyond an obstruction"

# Put a repeater midway along a strongest driver's long routed wire
# Run top-29's routes left one net that neither rule above takes over the
# limit after three rounds: net11863, from the buf_16 wire11864 beside
# u_coef0's west edge (746, 355 um) to place10813/A in the band above
# u_coef1 (1388, 1201 um), 1,486 um apart, with 0.993 ns at ss on that pin.
# Its driver is the strongest buffer already. A load over the limit less
# 0.1 ns on a net driven by a buf_16 or a clkbuf_16 gets a buf_16 on the
# routed wire to the farthest such load, at the first of the points at 0.5,
# 0.45, 0.55 and so on to 0.3 and 0.7 of its length that lies over no macro
# (one there is legalized off it), and the loads farther along the wire than
# that point go behind it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc over_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set wire_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match channel_* [$net getName]]
      || [string match eco_round*_near [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__(clk)?buf_16$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slow {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [pin_slew [$iterm getName]] > $signal_slew_limit} {
      lappend slow $iterm
    }
  }
  if {[llength $slow] == 0} {
    continue
  }
  set lengths {}
  set longest {}
  set joined 1
  foreach entry [load_paths $net] {
    lassign $entry iterm path
    if {[llength $path] == 0} {
      set joined 0
      break
    }
    lappend lengths [list $iterm [wire_path_length $path]]
    if {[lsearch -exact $slow $iterm] >= 0 && ([llength $longest] == 0
        || [wire_path_length $path] > [wire_path_length $longest])} {
      set longest $path
    }
  }
  if {!$joined} {
    puts "eco: the decoded wire of [$net getName] doesn't join its driver to every load, so no repeater is put on it"
    continue
  }
  set fraction 0.5
  foreach trial {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
    if {![over_macro [wire_path_point $longest $trial]]} {
      set fraction $trial
      break
    }
  }
  set point [wire_path_point $longest $fraction]
  set reach [expr {$fraction * [wire_path_length $longest]}]
  set far [lmap entry $lengths {expr {[lindex $entry 1] > $reach ? [lindex $entry 0] : [continue]}}]
  set name eco_wire${r}_[incr wire_repeaters]
  buffer_loads $round_master $name $net $far $point
  puts [format "eco: %s, %.0f um of wire to its farthest slow load: %d loads behind %s at %.2f of it (%.1f, %.1f)" \
    [$net getName] [ord::dbu_to_microns [wire_path_length $longest]] [llength $far] ${name}_buffer $fraction \
    {*}[lmap v $point {ord::dbu_to_microns $v}]]
  if {$wire_repeaters >= 10} {
    break
  }
}
global_connect
puts "eco: $wire_repeaters repeaters put on the long wires of the strongest drivers"

# Move a delay cell that drives one slow load beside that load
# The first round's hold repair of a trial on run top-19 put a dlygate4sd3_1
# (hold13104) beside its flop and 191 um of wire from the SRAM address pin
# that it drives (u_align_b.u_macro/addr0[2], 0.760 ns at ss). Beside its
# load it keeps its delay, and the flop, a stronger cell, drives the wire.
set moved_delays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__(dlygate|dlymetal|clkdlybuf)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [pin_slew [[lindex $loads 0] getName]] <= $signal_slew_limit} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] - x y
  [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
  puts [format "eco: %s moved beside %s, whose edge was %.3f ns" [[$driver getInst] getName] \
    [[lindex $loads 0] getName] [pin_slew [[lindex $loads 0] getName]]]
  incr moved_delays
}
puts "eco: $moved_delays delay cells moved beside their one slow load"
# Give each load of a repeated clock net back its mean clock arrival
# On run top-19 the repeater took the mean arrival below the gated tree's
# root 0.469 ns earlier at ss and that below the register tree's pad chain
# 0.176 ns later, on the first round's extraction. Each later round first
# tries other masters for the load and the pads and buffers that follow it
# one to one, for the least shift of the mean arrival below the load at ss
# (late) and at ff (early), with no edge at their own loads over the flow's
# limit, and none at a register's clock pin over the clock-pin limit above;
# a master swap keeps the cell's pins and so the extracted wires. Run
# top-29's second round, held to the flow's limit alone, gave three leaf
# drivers of 20 flops each a clkbuf_4, whose 0.41 ns edges at ss stood at
# 255 to 270 ps at tt, against sign-off's 150 ps. A load that stays early by more than 0.05 ns then gets a
# clock delay buffer ahead of it, and its own master is chosen again. That
# buffer's short input net has no extracted wire until the round ends, so
# the next round checks it.
set restore_masters {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16
  clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
set ahead_masters {clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2 clkbuf_2 clkbuf_4}
proc output_slew {inst} {
  set worst 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_slew [$iterm getName]])}]
      }
    }
  }
  return $worst
}
# The edge limit at a cell's loads: the clock-pin limit where one of them is
# a register's clock pin, the flow's limit elsewhere
proc output_limit {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {[$iterm isInputSignal] && $pin ne "" && [get_property $pin is_register_clock]} {
        return $::clock_pin_limit
      }
    }
  }
  return $::clock_slew_limit
}
# The load and the buffers that follow it one to one
proc buffer_chain {inst} {
  set chain [list $inst]
  while {[llength $chain] < 6} {
    set output [[lindex $chain end] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1
        || ![regexp {__(clk)?(buf|dlybuf4s)[0-9]*_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  return $chain
}
proc arrival_cost {sinks late early} {
  lassign [mean_arrivals $sinks] now_late now_early
  return [expr {abs($now_late - $late) + abs($now_early - $early)}]
}
# Try each master on each cell of a chain in turn, and keep the best
proc tune_chain {chain sinks late early} {
  set best_cost [arrival_cost $sinks $late $early]
  foreach inst $chain {
    set best [$inst getMaster]
    foreach candidate $::restore_masters {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate]
      $inst swapMaster $master
      set cost [arrival_cost $sinks $late $early]
      if {[output_slew $inst] <= [output_limit $inst] && $cost < $best_cost - 0.001} {
        set best $master
        set best_cost $cost
      }
    }
    $inst swapMaster $best
  }
  return $best_cost
}
proc insert_ahead {inst master name {pin A}} {
  set input [$inst findITerm $pin]
  set net [$input getNet]
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc remove_ahead {inst buffer {pin A}} {
  set net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set input [$inst findITerm $pin]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input connect $net
}
set restored 0
set delays 0
foreach entry $restore {
  lassign $entry name late early count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 192 "the first round noted the clock arrivals below $name, which is no cell of the database"
  }
  set sinks [clock_sinks $inst]
  set chain [buffer_chain $inst]
  set masters [lmap cell $chain {[$cell getMaster] getName}]
  lassign [mean_arrivals $sinks] now_late now_early
  puts [format "eco: %s (%s): mean arrival below it %.3f ns late at ss and %.3f ns early at ff, %.3f and %.3f in round 1" \
    $name [join $masters ", "] $now_late $now_early $late $early]
  if {abs($now_late - $late) <= 0.03 && abs($now_early - $early) <= 0.02} {
    continue
  }
  set cost [tune_chain $chain $sinks $late $early]
  lassign [mean_arrivals $sinks] now_late now_early
  if {$late - $now_late > 0.05} {
    set best ""
    foreach candidate $ahead_masters {
      set buffer [insert_ahead $inst [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate] clock_delay${r}_[expr {$delays + 1}]]
      set trial [arrival_cost $sinks $late $early]
      remove_ahead $inst $buffer
      if {$trial < $cost - 0.001} {
        set best $candidate
        set cost $trial
      }
    }
    if {$best ne ""} {
      insert_ahead $inst [[ord::get_db] findMaster sky130_fd_sc_hd__$best] clock_delay${r}_[incr delays]
      set cost [tune_chain $chain $sinks $late $early]
    }
  }
  lassign [mean_arrivals $sinks] now_late now_early
  set now_masters [lmap cell $chain {[$cell getMaster] getName}]
  puts [format "eco: %s (%s): mean arrival below it %.3f ns late at ss and %.3f ns early at ff" \
    $name [join $now_masters ", "] $now_late $now_early]
  if {$now_masters ne $masters} {
    incr restored
  }
}
puts "eco: $restored chains below repeated clock nets given other masters, $delays clock delay buffers put ahead"

# Align each partition's flops with the top's own, as routed
# The clock tree stage pads each partition's clk pin on placement estimates,
# so that the partition's registers, its pin arrival plus its insertion by
# its timing view, meet the mean arrival at the top's own flops. Routing
# then moves the two apart: in run top-21 the top's flops stood at 6.736 to
# 7.501 ns at ss and the partitions' at 6.023 to 6.590 ns (early), and in
# trial run top-23 u_beam2 stood 0.78 ns late, behind its trunk's detour.
# An early partition launches its beam outputs before the top's port
# budgets count (0.872 to 0.910 ns short at ss in run top-21); a late one
# captures its inputs after the top register that drives them. The flat
# timing counts the top's port budgets from the mean over both levels, so
# an offset also moves every port path of the top (hold at u_elem_in,
# -0.041 ns at ff in run top-21).
# The target is 0.025 ns early at ss, within 0.025 ns. Both budgets that
# count from the partition's reference register against the top's and have
# little room gain when the partition is clocked a little early: the beam
# outputs' setup (the top's part 0.05 to 0.11 ns inside its share in run
# top-25, without the first round's hold buffers, and the late partitions the
# tightest) and the coefficient inputs' hold at ss (u_beam0, 0.005 ns over).
# The two sides that lose have more: the inputs' setup (2.0 ns) and the beam
# outputs' hold at ff (0.067 ns).
# Each partition outside that window at ss gets, first, other masters on
# the pad cells ahead of the tap that drives its clk pin (clock_pad_* of the
# clock tree stage and partition_delay_* of an earlier round), each trial
# kept if it narrows the gap, and then, while it stays early, clock delay
# buffers ahead of the tap, one at a time, each the master that leaves the
# smallest gap. The gaps are read after the clock edits above, which keep
# their wires, so this is done only in a round that put no repeater on an
# upper clock net and split no leaf net: their new nets have no wires until
# the round routes them, and a trial on run top-23's database read the
# partition behind a new repeater 0.11 ns early. Such a round leaves the
# alignment to the next.
proc pads_ahead {tap} {
  set pads {}
  set inst $tap
  while {[llength $pads] < 12} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set loads 0
    foreach iterm [[$driver getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set inst [$driver getInst]
    if {$loads != 1 || ![regexp {^(clock_pad_|partition_delay)} [$inst getName]]} {
      break
    }
    lappend pads $inst
  }
  return $pads
}
set align_masters {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkbuf_2 clkbuf_4}
set pad_masters {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2 clkdlybuf4s15_2 clkbuf_2 clkbuf_4 clkbuf_8}
set align_target 0.025
set align_window 0.025
set aligned 0
set retuned 0
set deferred 0
if {[llength $repeats] > 0 || $splits > 0} {
  set deferred 1
  puts "eco: the partitions are aligned in the next round, after this round's new clock nets are routed"
} else {
  set gaps [partition_gaps]
  report_gaps $gaps "before alignment"
  dict for {name corners} $gaps {
    set gap [lindex [dict get $corners slow] 0]
    if {abs($gap - $align_target) <= $align_window} {
      continue
    }
    set pin $name/clk
    set tap [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    if {$tap eq "NULL"} {
      utl::error FLW 193 "nothing drives $pin"
    }
    set tap [$tap getInst]
    set start [clock_arrival $pin slow]
    set start_gap $gap
    foreach pad [pads_ahead $tap] {
      set original [$pad getMaster]
      set best $original
      foreach candidate $pad_masters {
        $pad swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate]
        set trial [expr {$start_gap - ([clock_arrival $pin slow] - $start)}]
        if {abs($trial - $align_target) < abs($gap - $align_target) - 0.001 && [output_slew $pad] <= $clock_slew_limit} {
          set best [$pad getMaster]
          set gap $trial
        }
      }
      if {[$pad getMaster] ne $best} {
        $pad swapMaster $best
      }
      if {$best ne $original} {
        incr retuned
      }
    }
    while {$gap - $align_target > $align_window} {
      set best ""
      set best_gap $gap
      foreach candidate $align_masters {
        set buffer [insert_ahead $tap [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate] partition_delay${r}_[expr {$aligned + 1}]]
        set trial [expr {$start_gap - ([clock_arrival $pin slow] - $start)}]
        remove_ahead $tap $buffer
        if {abs($trial - $align_target) < abs($best_gap - $align_target) - 0.001} {
          set best $candidate
          set best_gap $trial
        }
      }
      if {$best eq ""} {
        break
      }
      insert_ahead $tap [[ord::get_db] findMaster sky130_fd_sc_hd__$best] partition_delay${r}_[incr aligned]
      set gap $best_gap
    }
    puts [format "eco: %s: pads ahead of %s now %s, %+.3f ns left at ss" $name [$tap getName] \
      [join [lmap pad [pads_ahead $tap] {string map {sky130_fd_sc_hd__ {}} [[$pad getMaster] getName]}] ", "] $gap]
  }
}
puts "eco: $aligned clock delay buffers put ahead of the partitions, $retuned pads given other masters"

# Bring each row band's coefficient capture registers to the top's mean
# dbf_coef_load(k) takes each word from u_coef(k) into capture registers
# behind its own clock gate, and they drive u_beam(k)'s coefficient inputs,
# whose hold budget counts from the partition's reference register. In run
# top-26 the capture registers of rows 0 and 1 stood 0.19 and 0.14 ns before
# the top's mean at ss (rows 2 and 3 within 0.07 ns after it), and the top's
# part of u_beam0's coefficient hold budget fell 0.005 ns short at ss (6.185
# against 6.406 ns on the early side, on sign-off's layout); at ff the top
# kept 0.004 to 0.011 ns of it in rows 0 to 2. The same paths keep 2.0 to
# 2.6 ns of the top's setup share at ss. While a gate's registers stand
# before the top's mean at ss, the gate gets a clock delay buffer ahead of
# its clock pin, the master that leaves them nearest 0.05 ns after the mean
# within the flow's clock slew limit, at most three. Like the alignment,
# this waits for a round whose new clock nets have their wires.
proc capture_mean {pins} {
  set times {}
  foreach name $pins {
    set time [clock_arrival $name slow]
    if {$time eq ""} {
      utl::error FLW 195 "no core_clk arrival at ss at $name"
    }
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set capture_target 0.05
set captured 0
set capture_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_coef_load\d+)\.u_capture_gate\.} [$inst getName] -> load]
      && [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    dict set capture_gates $load $inst
  }
}
if {[dict size $capture_gates] != 4} {
  utl::error FLW 196 "found [dict size $capture_gates] coefficient capture clock gates, expected four"
}
if {!$deferred} {
  set top_mean [dict get [sampled_register_mean 8] slow]
  dict for {load gate} $capture_gates {
    set sinks [lsearch -all -inline [clock_sinks $gate] */CLK]
    set offset [expr {[capture_mean $sinks] - $top_mean}]
    set start $offset
    set added {}
    while {$offset < 0 && [llength $added] < 3} {
      set best ""
      set best_offset $offset
      foreach candidate $ahead_masters {
        set buffer [insert_ahead $gate [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate] capture_delay${r}_[expr {$captured + 1}] CLK]
        set trial [expr {[capture_mean $sinks] - $top_mean}]
        set slew [output_slew $buffer]
        remove_ahead $gate $buffer CLK
        if {abs($trial - $capture_target) < abs($best_offset - $capture_target) - 0.001 && $slew <= $clock_slew_limit} {
          set best $candidate
          set best_offset $trial
        }
      }
      if {$best eq ""} {
        break
      }
      insert_ahead $gate [[ord::get_db] findMaster sky130_fd_sc_hd__$best] capture_delay${r}_[incr captured] CLK
      lappend added $best
      set offset $best_offset
    }
    puts [format "eco: %s: %d capture registers %+.3f ns from the top's mean %.3f ns at ss, %+.3f ns after %s" \
      $load [llength $sinks] $start $top_mean $offset [expr {[llength $added] ? [join $added ", "] : "no change"}]]
  }
}
puts "eco: $captured clock delay buffers put ahead of the capture clock gates"

# Bring core_clk_out to its lead on the port registers' mean
# The clock tree stage pads core_clk_out to the top flops' mean on placement
# estimates, and routing takes the two apart: in run top-27 core_clk_out
# stood 0.415, 0.447 and 0.317 ns ahead of the port registers' mean at ss,
# tt and ff. The port budgets allow a lead of 0 to clock_out_lead, which the
# SDC sets. The port registers are counted as the clock tree check counts
# them, each beam output's register at its partition's clk pin plus the
# partition's insertion by its timing view. At most six changes a round, each
# the one that leaves the lead nearest the middle of the range at the worst
# corner, bring it there: a clock delay buffer ahead of the port buffer, or
# another master for the clock tree stage's pad or the buffer just ahead of
# it, or that pad or buffer taken off.
proc sdc_clock_out_lead {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set\s+clock_out_lead\s+([0-9.]+)\s*$} $text -> lead]} {
    utl::error FLW 197 "$sdc sets no clock_out_lead"
  }
  return $lead
}
proc port_register_means {} {
  set weights {}
  foreach port [get_ports {elem_ready cmd_ready rsp_valid rsp_data[*] beam_valid[*] beam_data[*]}] {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {[[$inst getMaster] getName] eq "dbf_beam"} {
        dict incr weights [$inst getName]/clk
      } else {
        dict set weights [$inst getName]/CLK 1
      }
    }
  }
  set inputs [get_ports {elem_valid elem_first elem_data[*] cmd_valid cmd_last cmd_data[*]}]
  foreach end [get_fanout -from $inputs -flat -endpoints_only] {
    if {![$end is_top_level_port]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
      if {[$inst findITerm CLK] ne "NULL" && ![string match *clkp_* [[$inst getMaster] getName]]} {
        dict set weights [$inst getName]/CLK 1
      }
    }
  }
  set sums {}
  set count 0
  dict for {name weight} $weights {
    set partition [string match */clk $name]
    dict for {corner time} [clock_arrivals_at [get_pins $name]] {
      if {$partition} {
        set time [expr {$time + [view_insertion $corner]}]
      }
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $weight * $time}]
    }
    incr count $weight
  }
  if {$count == 0} {
    utl::error FLW 198 "no port register found"
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}
# Read core_clk_out at its driver, since the port carries the generated clock
# core_clk_out, whose arrivals there mix the corners when several are loaded
proc clock_out_offsets {means} {
  set latency [clock_arrivals_at [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]]
  set offsets {}
  dict for {corner mean} $means {
    if {![dict exists $latency $corner]} {
      utl::error FLW 199 "no core_clk arrival at core_clk_out at the $corner corner"
    }
    dict set offsets $corner [expr {[dict get $latency $corner] - $mean}]
  }
  return $offsets
}
proc clock_out_cost {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset + $::clock_out_lead / 2.0)}}]]
}
proc clock_out_text {offsets} {
  return [join [lmap {corner offset} $offsets {format "%+.3f ns at %s" $offset $corner}] ", "]
}
set clock_out_lead [sdc_clock_out_lead $::env(FLOW_SDC)]
set clock_out_buffer [[[[$block findBTerm core_clk_out] getNet] getFirstOutput] getInst]
set clock_out_changes 0
if {!$deferred} {
  set port_means [port_register_means]
  set offsets [clock_out_offsets $port_means]
  set cost [clock_out_cost $offsets]
  puts "eco: core_clk_out from the port registers' mean: [clock_out_text $offsets], lead allowed 0 to $clock_out_lead ns"

  # Move towards the middle one change at a time: a delay buffer ahead of the
  # port buffer, another master for the pad or buffer just ahead of it, or
  # that pad or buffer taken off
  set added 0
  while {$clock_out_changes < 6 && $cost > $clock_out_lead / 2.0 - 0.05} {
    set best ""
    set best_cost $cost
    set ahead [[[$clock_out_buffer findITerm A] getNet] getFirstOutput]
    set buffer [expr {$ahead eq "NULL" ? "" : [$ahead getInst]}]
    if {$buffer ne "" && (![regexp {^(clock_pad_|clock_out_delay)} [$buffer getName]]
        || [llength [lsearch -all [lmap iterm [[$ahead getNet] getITerms] {$iterm isInputSignal}] 1]] != 1)} {
      set buffer ""
    }
    foreach candidate $ahead_masters {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate]
      set added_buffer [insert_ahead $clock_out_buffer $master clock_out_delay${r}_[expr {$added + 1}]]
      set trial [clock_out_cost [clock_out_offsets $port_means]]
      set slew [output_slew $added_buffer]
      remove_ahead $clock_out_buffer $added_buffer
      if {$trial < $best_cost - 0.005 && $slew <= $clock_slew_limit} {
        set best [list add $master]
        set best_cost $trial
      }
      if {$buffer ne "" && $master ne [$buffer getMaster]} {
        set old [$buffer getMaster]
        $buffer swapMaster $master
        set trial [clock_out_cost [clock_out_offsets $port_means]]
        set slew [output_slew $buffer]
        $buffer swapMaster $old
        if {$trial < $best_cost - 0.005 && $slew <= $clock_slew_limit} {
          set best [list swap $master]
          set best_cost $trial
        }
      }
    }
    if {$buffer ne ""} {
      set name [$buffer getName]
      set master [$buffer getMaster]
      set location [$buffer getLocation]
      remove_ahead $clock_out_buffer $buffer
      set trial [clock_out_cost [clock_out_offsets $port_means]]
      set buffer [insert_ahead $clock_out_buffer $master $name]
      $buffer setLocation {*}$location
      if {$trial < $best_cost - 0.005} {
        set best [list remove $master]
        set best_cost $trial
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best move master
    if {$move eq "add"} {
      insert_ahead $clock_out_buffer $master clock_out_delay${r}_[incr added]
      set text "a [$master getName] ahead of [$clock_out_buffer getName]"
    } elseif {$move eq "swap"} {
      set text "[$buffer getName] from [[$buffer getMaster] getName] to [$master getName]"
      $buffer swapMaster $master
    } else {
      set text "took off [$buffer getName] ([$master getName])"
      remove_ahead $clock_out_buffer $buffer
    }
    set offsets [clock_out_offsets $port_means]
    set cost [clock_out_cost $offsets]
    incr clock_out_changes
    puts "eco: core_clk_out: $text, [clock_out_text $offsets]"
  }
  puts "eco: core_clk_out: $clock_out_changes changes, [clock_out_text $offsets]"
}

# Read the SDC again after the clock edits
# The SDC picks the port budgets' reference register from the clock
# arrivals when it is read. Run top-21's second round kept the register
# picked before its edits and timed the ports 0.24 ns tighter than sign-off
# (-0.001 ns where a fresh session read +0.096 ns).
read_constraints_again $::env(FLOW_SDC)

# Repair setup and hold after the clock edits, which move clock arrivals
# A stronger clock driver clocks its pins earlier: run top-16's ECO sized 36
# leaf drivers up and ended at -0.007 ns of setup, since it repaired setup
# only when the routed database broke it.
# repair_design is not run here. Its long-wire buffers are placed on
# estimated wires, and on run top-16's routed database it took the slew
# violations from 17 (16 of them on the clock tree, which it never touches)
# to 32 and one capacitance violation, with clkbuf_2s driving 600 to 700 um
# around an SRAM (up to 2.10 ns); the stage reports what is left instead.
# A round that leaves the alignment to the next leaves the repair too, since
# the alignment moves the partitions' clocks by up to 0.7 ns at ss. Run
# top-25's first round repaired hold with the partitions still 0.2 ns early
# at ff and put a dlygate4sd3_1 on 84 of the 96 beam data outputs. They stayed
# after the second round aligned the partitions, 1.2 ns each at ss, and took
# the top's part of the beam outputs' budget 1.10 to 1.15 ns over its share.
if {!$deferred && ([dict get $found setup] < 0.05 || [llength $sharpen] > 0 || $splits > 0 || $round_buffers > 0
    || $repeaters > 0 || $restored > 0 || $delays > 0 || $moved_delays > 0 || $aligned > 0 || $retuned > 0
    || $captured > 0 || $clock_out_changes > 0 || $wire_repeaters > 0)} {
  repair_timing -setup -setup_margin 0.05
}

# Clock an endpoint that the setup repair leaves short a little later
# Each endpoint of a top flop left under the setup margin after the repair,
# at most 20 a round, gets the clock delay master that leaves the least of
# its own setup slack and that of the paths it launches highest, with hold
# (and removal) at each of its inputs kept at the hold margin of 0.1 ns or
# above and its clock pin's edge within the clock-pin limit; no buffer if
# none gains. The hold repair below sees the result. In run top-30, the
# ECO on run top-29's routes, the step put a clkdlybuf4s25_2 ahead of three
# flops that the repair had sized as far as it could: u_sched.entry_q[8]
# from -0.050 to +0.395 ns, u_sched.entry_q[18] from +0.038 to +0.482 ns and
# u_regs.entry_q[8] from +0.044 to +0.477 ns, each on the round's extracted
# parasitics at ss.
set skew_masters {clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
proc register_pin {cell lib_name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $lib_name} {
      return $pin
    }
  }
  return ""
}
proc register_slacks {cell} {
  set clock [register_pin $cell CLK]
  set setup [get_property [register_pin $cell D] slack_max]
  set launched [lindex [find_timing_paths -from $clock -path_delay max -group_path_count 1] 0]
  if {$launched ne ""} {
    set setup [expr {min($setup, [get_property $launched slack])}]
  }
  set hold 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return [list $setup $hold [get_property $clock slew_max]]
}
set skewed 0
if {!$deferred} {
  # Names first: a netlist edit leaves the other path ends stale
  set short_ends [lmap end [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 20 -endpoint_path_count 1] {
    get_full_name [get_property $end endpoint]
  }]
  foreach name $short_ends {
    set pin [get_pins -quiet $name]
    set cell [expr {$pin eq "" ? "" : [$pin instance]}]
    if {$cell eq "" || [get_property $pin lib_pin_name] ne "D" || [register_pin $cell CLK] eq ""
        || ![string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} {
      puts "eco: $name is no data pin of a top flop, left to the repair"
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [register_slacks $cell] setup hold
    set best ""
    set best_setup $setup
    foreach candidate $skew_masters {
      set buffer [insert_ahead $inst [[ord::get_db] findMaster sky130_fd_sc_hd__$candidate] clock_skew${r}_[expr {$skewed + 1}] CLK]
      lassign [register_slacks $cell] trial_setup trial_hold trial_slew
      remove_ahead $inst $buffer CLK
      if {$trial_setup > $best_setup + 0.001 && $trial_hold >= 0.1 && $trial_slew <= $clock_pin_limit} {
        set best $candidate
        set best_setup $trial_setup
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s at %.3f ns of setup, no clock delay gains" [get_full_name $cell] $setup]
      continue
    }
    insert_ahead $inst [[ord::get_db] findMaster sky130_fd_sc_hd__$best] clock_skew${r}_[incr skewed] CLK
    puts [format "eco: %s: %s ahead of its clock pin, setup %.3f ns before and %.3f ns after" [get_full_name $cell] $best \
      $setup $best_setup]
  }
}
puts "eco: $skewed clock delay buffers put ahead of registers left short at setup"
# Hold is repaired with 0.1 ns in hand: run top-16's ECO left +0.044 ns at
# ff on its own extraction and sign-off read +0.045 ns, but the flat timing
# over both levels read -0.022 ns at a scan input of u_power_acc, 0.066 ns
# below the stage on the same path.
if {!$deferred && ([dict get $found hold] < 0.1 || [llength $sharpen] > 0 || $splits > 0 || $round_buffers > 0
    || $repeaters > 0 || $restored > 0 || $delays > 0 || $moved_delays > 0 || $aligned > 0 || $retuned > 0
    || $captured > 0 || $clock_out_changes > 0 || $wire_repeaters > 0 || $skewed > 0)} {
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

# Move only new, resized and moved cells
# A delay cell moved beside its load stands on the load's pin, which may lie
# on an SRAM's edge. Locked there, hold13084 overlapped u_align_b in run
# top-26's third round and left 7 met1 shorts and a cell off its site.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] eco_pin_buffer${r}_$pin_buffers]
      set output [odb::dbNet_create $block eco_pin${r}_$pin_buffers]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set new_diode([$buffer getName]) 1
      continue
    }
    set diode [odb::dbInst_create $block $diode_master eco_diode${r}_[incr diodes]]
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
set result [measure "after the ECO's round $eco_round, extracted"]
exceptions_off

# Run another round on this round's database, at most four in all
set mismatched 0
foreach entry $restore {
  lassign $entry name late early count
  lassign [mean_arrivals [clock_sinks [$block findInst $name]]] now_late now_early
  puts [format "eco: mean clock arrival below %s %.3f ns late at ss and %.3f ns early at ff, %.3f and %.3f in round 1" \
    $name $now_late $now_early $late $early]
  if {abs($now_late - $late) > 0.03 || abs($now_early - $early) > 0.02} {
    incr mismatched
  }
}
set gaps [partition_gaps]
report_gaps $gaps "after the round"
dict for {name corners} $gaps {
  if {abs([lindex [dict get $corners slow] 0] - $align_target) > $align_window} {
    incr mismatched
  }
}
set top_mean [dict get [sampled_register_mean 8] slow]
dict for {load gate} $capture_gates {
  set sinks [lsearch -all -inline [clock_sinks $gate] */CLK]
  set offset [expr {[capture_mean $sinks] - $top_mean}]
  puts [format "eco: %s after the round: capture registers %+.3f ns from the top's mean %.3f ns at ss" $load $offset $top_mean]
  if {$offset < 0} {
    incr mismatched
  }
}
set offsets [clock_out_offsets [port_register_means]]
puts "eco: core_clk_out after the round: [clock_out_text $offsets], lead allowed 0 to $clock_out_lead ns"
dict for {corner offset} $offsets {
  if {$offset > 0.0 || $offset < -$clock_out_lead} {
    incr mismatched
  }
}
if {$eco_round < 4 && ([llength $repeats] > 0 || $mismatched > 0 || $deferred || [dict get $result setup] < 0
    || [dict get $result hold] < 0 || [dict get $result slew] > 0)} {
  set this_round ${base}_round$eco_round.odb
  file rename -force $::env(FLOW_OUT) $this_round
  exec env FLOW_ECO_ROUND=[expr {$eco_round + 1}] FLOW_IN=$this_round FLOW_ECO_FOUND=$first \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/dbf_top/eco.tcl >@ stdout 2>@ stderr
  exit
}
foreach {key worse} {setup 0.02 hold 0.02} {
  if {[dict get $result $key] < min(0, [dict get $first $key] - $worse)} {
    file rename -force $::env(FLOW_OUT) ${stem}_worse.odb
    utl::error FLW 173 "the ECO left $key slack worse: [dict get $first $key] ns before, [dict get $result $key] ns after"
  }
}
