# Global-route congestion picture

source flow/common/corners.tcl
read_corner_libraries {slow fast}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_corner_parasitics {slow fast}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set run $::env(RUN_NAME)

# Repeat the routing setup of the global-route stage
# The layers and adjustments are read from the stage's own script, so that
# the map always shows the capacity that the stage routed against. Only
# top-level commands count, and the first full global_route gives the
# router's options.
set setup $::env(CONGESTION_SETUP)
set setup_commands {set_routing_layers set_global_routing_layer_adjustment set_global_routing_region_adjustment
  set_macro_extension pin_access}
set repeated {}
set route_options ""
set in [open $setup]
set command ""
while {[gets $in line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {![regexp {^([A-Za-z_:]+)(.*)$} $text -> name arguments]} {
    continue
  }
  if {$name eq "proc"} {
    uplevel #0 $text
  } elseif {$name in $setup_commands} {
    puts "congestion: repeat $text"
    uplevel #0 $text
    lappend repeated $name
  } elseif {$name eq "global_route" && $route_options eq ""
            && ![regexp -- {-(start|end)_incremental} $arguments]} {
    set route_options $arguments
  }
}
close $in
if {"set_routing_layers" ni $repeated} {
  utl::error FLW 240 "$setup sets no routing layers"
}
if {"set_global_routing_layer_adjustment" ni $repeated} {
  utl::error FLW 241 "$setup sets no layer adjustment"
}

# Route again, keeping the overflow that the stage would have stopped on
regsub -- {-congestion_report_file\s+\S+} $route_options "" route_options
set route_options [string trim [regsub -all {\s+} $route_options " "]]
puts "congestion: global_route $route_options -allow_congestion"
global_route {*}$route_options -allow_congestion

# Read the tracks that each gcell uses and holds on every routing layer
# The router stores blocked and reserved tracks as used, so that every
# macro reads full and met1 never drops below its adjustment.
proc read_grid {values} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 242 "global routing left no gcell grid"
  }
  set x_count [llength [$grid getGridX]]
  set y_count [llength [$grid getGridY]]
  set map [dict create x_count $x_count y_count $y_count]
  foreach layer [$::tech getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    set column {}
    for {set x 0} {$x < $x_count} {incr x} {
      for {set y 0} {$y < $y_count} {incr y} {
        lappend column [$grid get$values $layer $x $y]
      }
    }
    dict set map [$layer getName] $column
  }
  return $map
}
set capacity [read_grid Capacity]
set used [read_grid Usage]

# Route once more with every signal net left out, to find the blocked tracks
# The pins of the nets left out then count as blockage, so a gcell with a pin
# can read one track low in both its free and its routed tracks. Overflow is
# the same either way.
set marked {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setSpecial
    lappend marked $net
  }
}
puts "congestion: route without [llength $marked] signal nets for the blockages"
global_route -allow_congestion
foreach net $marked {
  $net clearSpecial
}
set blocked [read_grid Usage]
set x_count [dict get $capacity x_count]
set y_count [dict get $capacity y_count]
if {[dict get $blocked x_count] != $x_count || [dict get $blocked y_count] != $y_count} {
  utl::error FLW 243 "the gcell grid changed between the two routes"
}

# Count the gcells over 90% and over 100% of their free tracks on each layer
# The grid is rewritten with the routed and free tracks, so that the heat map
# shows the router's own overflow measure and leaves blocked gcells blank. A
# gcell without a free track but with wires counts as over on both.
set grid [$block getGCellGrid]
set rows {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set name [$layer getName]
  set usable 0
  set high 0
  set over 0
  set peak 0.0
  set index 0
  foreach total [dict get $capacity $name] use [dict get $used $name] blockage [dict get $blocked $name] {
    set x [expr {$index / $y_count}]
    set y [expr {$index % $y_count}]
    incr index
    set free [expr {max(0, int($total - $blockage))}]
    set wires [expr {max(0, int($use - $blockage))}]
    $grid setCapacity $layer $x $y $free
    $grid setUsage $layer $x $y $wires
    if {$free > 0} {
      incr usable
      set ratio [expr {double($wires) / $free}]
      set peak [expr {max($peak, $ratio)}]
    } elseif {$wires > 0} {
      set ratio inf
    } else {
      continue
    }
    if {$ratio > 0.9} {
      incr high
    }
    if {$ratio > 1.0} {
      incr over
    }
  }
  if {$usable == 0 && $over == 0} {
    continue
  }
  lappend rows [list $name [string tolower [$layer getDirection]] $usable $high $over \
    [format %.1f%% [expr {100.0 * $peak}]]]
}
if {[llength $rows] == 0} {
  utl::error FLW 244 "global routing left no free track on any layer"
}

# Write the counts beside the picture
set report [open $::env(FLOW_REPORT) w]
puts $report "Global-route congestion of $design, run $run"
puts $report ""
puts $report "Usage is the routed tracks of a gcell over its free tracks, which are those"
puts $report "left after blockages and layer adjustments. Over 100% is overflow. Gcells"
puts $report "without a free track are not counted unless a wire crosses them."
puts $report ""
puts $report "database  $::env(FLOW_IN)"
puts $report "setup     $setup"
puts $report "gcells    $x_count x $y_count"
puts $report ""
puts $report [format "%-6s %-11s %8s %9s %10s %7s" layer direction gcells "over 90%" "over 100%" peak]
foreach row $rows {
  puts $report [format "%-6s %-11s %8d %9d %10d %7s" {*}$row]
  puts "congestion: [format "%-6s %-11s %8d gcells, %6d over 90%%, %6d over 100%%, peak %s" {*}$row]"
}
close $report
puts "congestion: wrote $::env(FLOW_REPORT)"

# Frame the die with room for the legend beside it and the caption below
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMin]]
set die_y1 [ord::dbu_to_microns [$die yMin]]
set die_x2 [ord::dbu_to_microns [$die xMax]]
set die_y2 [ord::dbu_to_microns [$die yMax]]
set margin [expr {0.02 * ($die_x2 - $die_x1)}]
set caption_y [expr {$die_y1 - 2.0 * $margin}]
set area [list [expr {$die_x1 - $margin}] [expr {$die_y1 - 4.0 * $margin}] \
  [expr {$die_x2 + 7.0 * $margin}] [expr {$die_y2 + $margin}]]
set caption "$design, global-route congestion (routed over free tracks, all layers), run $run"
set width 1000

# Draw the heat map over the macro outlines
# The GUI runs the picture's commands and closes, so they go in one script.
file delete -force $::env(FLOW_OUT)
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::add_label $die_x1 $caption_y $caption "left center" white 14
  save_image -area $area -width $width $::env(FLOW_OUT)
} false
if {![file exists $::env(FLOW_OUT)]} {
  utl::error FLW 245 "the GUI wrote no picture"
}
puts "congestion: wrote $::env(FLOW_OUT), $width px wide"
