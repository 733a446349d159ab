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

# Keep each schedule entry's registers together
# The table's 64 entries of 20 registers each are tied to each other's
# places only by their data nets, so the timing-driven placement leaves each
# entry's registers spread over the whole table (555 um of half perimeter on
# the mean in run top-30's placement), and where the table lies on both
# sides of a coefficient SRAM, an entry's gated clock net crosses it and its
# subtree is routed round it (Closure after the architecture change, Table
# placement). The registers are all of one master, so this step deals the
# table's own register places out again: it cuts the places into 64 compact
# groups of 20 by halving them along their longer side, gives each entry the
# group nearest to its clock gate and its registers, each register the place
# of its group nearest to where the placer put it, and the clock gate the
# middle of its group. The placement stage then legalizes the gates. Every
# other cell stays where the placer put it.

proc entry_groups {places size} {
  if {[llength $places] <= $size} {
    return [list $places]
  }
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $places]
  # Cut at a multiple of the group size, as near the middle as it goes
  set groups [expr {[llength $places] / $size}]
  set cut [expr {($groups / 2) * $size}]
  return [concat [entry_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [entry_groups [lrange $sorted $cut end] $size]]
}

proc group_entries {block} {
  set entries [dict create]
  set gates [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_sched\.gen_entry\\?\[(\d+)\\?\]\.entry_value_q} $name -> entry]} {
      dict lappend entries $entry $inst
    } elseif {[regexp {^u_sched\.gen_entry\\?\[(\d+)\\?\]\.u_gate} $name -> entry]
              && [string match *dlclkp* [[$inst getMaster] getName]]} {
      dict set gates $entry $inst
    }
  }
  set size [llength [lindex [dict values $entries] 0]]
  set places {}
  set master ""
  dict for {entry insts} $entries {
    if {[llength $insts] != $size || ![dict exists $gates $entry]} {
      utl::error FLW 182 "entry $entry: [llength $insts] registers and a gate [dict exists $gates $entry], expected $size and one"
    }
    foreach inst $insts {
      if {$master eq ""} {
        set master [$inst getMaster]
      } elseif {[$inst getMaster] ne $master} {
        utl::error FLW 183 "entry registers of more than one master: [[$inst getMaster] getName]"
      }
      lassign [$inst getLocation] x y
      lappend places [list $x $y [$inst getOrient]]
    }
  }
  set groups [entry_groups $places $size]
  puts "table: [dict size $entries] entries of $size registers, [llength $groups] groups of places"

  # Each entry takes the free group nearest to the mean of its gate and its
  # registers, the pairs nearest first
  set centres {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach place $group {
      incr sx [lindex $place 0]
      incr sy [lindex $place 1]
    }
    lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  set pairs {}
  dict for {entry insts} $entries {
    lassign [[dict get $gates $entry] getLocation] gx gy
    set sx 0
    set sy 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set ex [expr {($gx + $sx / $size) / 2}]
    set ey [expr {($gy + $sy / $size) / 2}]
    set g 0
    foreach centre $centres {
      lappend pairs [list [expr {abs([lindex $centre 0] - $ex) + abs([lindex $centre 1] - $ey)}] $entry $g]
      incr g
    }
  }
  set taken_entry [dict create]
  set taken_group [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair - entry g
    if {[dict exists $taken_entry $entry] || [dict exists $taken_group $g]} {
      continue
    }
    dict set taken_entry $entry $g
    dict set taken_group $g $entry
  }

  # Each register takes the free place of its group nearest to its own
  set moved 0
  dict for {entry insts} $entries {
    set g [dict get $taken_entry $entry]
    set free [lindex $groups $g]
    set regs {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set i 0
      foreach place $free {
        lappend regs [list [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] $inst $i]
        incr i
      }
    }
    set used [dict create]
    set done [dict create]
    foreach reg [lsort -integer -index 0 $regs] {
      lassign $reg - inst i
      if {[dict exists $done [$inst getName]] || [dict exists $used $i]} {
        continue
      }
      dict set done [$inst getName] 1
      dict set used $i 1
      lassign [lindex $free $i] x y orient
      $inst setLocation $x $y
      $inst setOrient $orient
      incr moved
    }
    lassign [lindex $centres $g] cx cy
    set gate [dict get $gates $entry]
    $gate setLocation [expr {$cx - [[$gate getMaster] getWidth] / 2}] $cy
  }
  puts "table: $moved registers dealt out, [dict size $gates] clock gates at their groups' middles"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
group_entries $block
report_entry_spans $block
estimate_parasitics -placement
report_worst_slack -max

# Stitch the chains by place
source flow/dbf_top/scan_stitch.tcl

write_db $::env(FLOW_OUT)
