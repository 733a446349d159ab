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

# Keep the schedule table in one piece beside the parser
# The table's entries are bit-sliced by their data nets, so the global
# placer spreads every entry's registers over the whole table, and each
# entry's gated clock reaches all of it. Where the table lies on both sides
# of a coefficient SRAM, every entry's clock net crosses the SRAM and its
# subtree is routed round it (Closure after the architecture change, Table
# placement). This step moves the table's cells that lie outside one region,
# the west band's east end and the west part of band 2, into it, and leaves
# every other cell where the timing-driven placement put it; the placement
# stage then legalizes.
#
# The table is every cell named u_sched.gen_entry*, with the unnamed gates
# whose every load is in it (the write side) or half of whose inputs or more
# it drives (the read index mux, level by level). The region is the west
# band's east end and band 2 west of x 1,120 um, about 119,000 um2 of rows
# for the table's cells, and a moved cell goes to the nearest 20 um bin of
# it whose cells of any kind stay within 0.7 of its area.
set table_east_x 1120.0
set table_fill 0.7

proc table_cells {block} {
  set in [dict create]
  foreach inst [$block getInsts] {
    if {[string match {u_sched.gen_entry*} [$inst getName]]} {
      dict set in [$inst getName] $inst
    }
  }
  set named [dict size $in]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $in $name] || [$master isBlock] || [string match {u_*} $name]
          || [$master getType] ne "CORE" || [string match *clk* [$master getName]]} {
        continue
      }
      set loads 0
      set outside_loads 0
      set inputs 0
      set driven 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]] > 0} {
            incr outside_loads
          }
          foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
              continue
            }
            incr loads
            if {![dict exists $in [[$load getInst] getName]]} {
              incr outside_loads
            }
          }
        } elseif {[$iterm isInputSignal]} {
          incr inputs
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [dict exists $in [[$driver getInst] getName]]} {
            incr driven
          }
        }
      }
      if {($loads > 0 && $outside_loads == 0) || ($inputs > 0 && 2 * $driven >= $inputs)} {
        dict set in $name $inst
        set changed 1
      }
    }
  }
  puts "table: $named named cells and [expr {[dict size $in] - $named}] gates of its write and read sides"
  return [dict values $in]
}

# The region, as boxes in DBU: the west band between the alignment SRAMs,
# from their east edges to the coefficient column, and band 2's rows from
# the coefficient column's west edge to table_east_x
proc table_region {block} {
  set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    switch -glob [$inst getName] {
      u_align_a.* { set align_a [$inst getBBox] }
      u_align_b.* { set align_b [$inst getBBox] }
      u_coef1.* { set coef1 [$inst getBBox] }
      u_coef2.* { set coef2 [$inst getBBox] }
      u_beam1 { set beam1 [$inst getBBox] }
    }
  }
  set band_y1 [expr {[$beam1 yMax] + [ord::microns_to_dbu [expr {$::env(CHANNEL_WIDTH) / 2.0}]]}]
  set boxes [list \
    [list [expr {[$align_a xMax] + $halo}] [expr {[$align_a yMax] + $halo}] [expr {[$coef1 xMin] - $halo}] [expr {[$align_b yMin] - $halo}]] \
    [list [expr {[$coef1 xMin] - $halo}] [expr {max($band_y1, [$coef1 yMax] + $halo)}] [ord::microns_to_dbu $::table_east_x] [expr {[$coef2 yMin] - $halo}]]]
  return $boxes
}

proc in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc place_table {block} {
  set cells [table_cells $block]
  set boxes [table_region $block]
  set region_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set region_area [expr {$region_area + double($x2 - $x1) * ($y2 - $y1)}]
    puts [format "table: region box (%.1f, %.1f) to (%.1f, %.1f)" [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
      [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
  }

  # Bins of the region, with the room that the cells in them leave
  set size [ord::microns_to_dbu 20]
  set bins [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x $x1} {$x + $size <= $x2} {incr x $size} {
      for {set y $y1} {$y + $size <= $y2} {incr y $size} {
        dict set bins [list $x $y] [expr {$::table_fill * $size * $size}]
      }
    }
  }
  set grid_x [lindex [dict keys $bins] 0 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_centre $inst] cx cy
    foreach bin [dict keys $bins] {
      lassign $bin bx by
      if {$cx >= $bx && $cx < $bx + $size && $cy >= $by && $cy < $by + $size} {
        dict set bins $bin [expr {[dict get $bins $bin] - [inst_area $inst]}]
        break
      }
    }
  }

  # Move each outside cell to the nearest bin that has room, the cells
  # nearest to the region first
  set area 0.0
  set order {}
  foreach inst $cells {
    set area [expr {$area + [inst_area $inst]}]
    lassign [inst_centre $inst] cx cy
    if {[in_boxes $boxes $cx $cy]} {
      continue
    }
    set best ""
    foreach bin [dict keys $bins] {
      lassign $bin bx by
      set d [expr {abs($bx + $size / 2 - $cx) + abs($by + $size / 2 - $cy)}]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
    lappend order [list $best $inst]
  }
  puts [format "table: %d cells, %.0f um2, in a region of %.0f um2, %d outside it" \
    [llength $cells] [expr {$area / 1e6}] [expr {$region_area / 1e6}] [llength $order]]
  set slot 0
  foreach pair [lsort -integer -index 0 $order] {
    set inst [lindex $pair 1]
    lassign [inst_centre $inst] cx cy
    set a [inst_area $inst]
    set best ""
    set best_d 0
    dict for {bin room} $bins {
      if {$room < $a} {
        continue
      }
      lassign $bin bx by
      set d [expr {abs($bx + $size / 2 - $cx) + abs($by + $size / 2 - $cy)}]
      if {$best eq "" || $d < $best_d} {
        set best $bin
        set best_d $d
      }
    }
    if {$best eq ""} {
      utl::error FLW 180 "table: no room left in the region at a fill of $::table_fill"
    }
    dict set bins $best [expr {[dict get $bins $best] - $a}]
    lassign $best bx by
    # Spread the cells of a bin over a 4 x 4 grid inside it
    set offset_x [expr {($slot % 4) * $size / 4 + $size / 8}]
    set offset_y [expr {(($slot / 4) % 4) * $size / 4 + $size / 8}]
    incr slot
    set master [$inst getMaster]
    $inst setLocation [expr {$bx + $offset_x - [$master getWidth] / 2}] [expr {$by + $offset_y - [$master getHeight] / 2}]
  }
  puts "table: $slot cells moved into the region"
}

# The span of each entry's registers, whose gated clock reaches them all
proc report_entry_spans {block} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^u_sched\.gen_entry\\?\[(\d+)\\?\]\.entry_value_q} [$inst getName] -> entry]} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {![dict exists $spans $entry]} {
      dict set spans $entry [list $x $y $x $y]
    }
    lassign [dict get $spans $entry] x1 y1 x2 y2
    dict set spans $entry [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  }
  set worst 0
  set worst_entry ""
  dict for {entry box} $spans {
    lassign $box x1 y1 x2 y2
    set span [expr {$x2 - $x1 + $y2 - $y1}]
    if {$span > $worst} {
      set worst $span
      set worst_entry $entry
    }
  }
  puts [format "table: %d entries, widest register span %.0f um (half perimeter, entry %s)" \
    [dict size $spans] [ord::dbu_to_microns $worst] $worst_entry]
}

set block [ord::get_db_block]
report_entry_spans $block
place_table $block
report_entry_spans $block
estimate_parasitics -placement
report_worst_slack -max

# Stitch the chains by place
source flow/dbf_top/scan_stitch.tcl

write_db $::env(FLOW_OUT)
