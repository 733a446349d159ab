# Schedule table blocks on one side of u_coef1 (trial, not part of the flow)
#
# The read index mux takes each register of the table into a mux4 with the
# same bit of three other entries of its 8-entry block, so a block's
# registers and its first mux level belong together. Run top-30's global
# placement put three blocks (0, 2 and 5) on both sides of u_coef1, and so
# 16 entries' gated clocks ran round the SRAM (Closure after the
# architecture change, Table placement). block_sides moves, for each block
# on both sides, its registers on one side and the mux4s there that take
# them to the other: to the larger side with TO "larger", or south of
# u_coef1's middle with TO "south". Each goes to the 20 um bin nearest to
# the middle of the block's staying registers that keeps every cell within
# FILL of its row area, and each entry's clock gate goes to the middle of its
# registers. Trial runs top-35 and top-36 sourced this file after run
# top-30's global placement (its database), called "block_sides
# [ord::get_db_block] 0.5 larger" and "... 0.5 south", and ran the
# placement, clock tree and global-route stages of the flow on the result.
# No stage of the flow sources it.

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
proc block_sides {block fill {to larger}} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_coef1.* [$inst getName]]} { set coef [$inst getBBox] }
  }
  set cut [expr {([$coef yMin] + [$coef yMax]) / 2}]
  set regs [dict create]
  set gates [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_sched\.gen_entry\\?\[(\d+)\\?\]\.entry_value_q} $name -> entry]} {
      dict lappend regs [expr {$entry / 8}] $inst
    } elseif {[regexp {^u_sched\.gen_entry\\?\[(\d+)\\?\]\.u_gate} $name -> entry] && [string match *dlclkp* [[$inst getMaster] getName]]} {
      dict set gates $entry $inst
    }
  }
  # Free room in 20 um bins over the whole core, from every cell
  set size [ord::microns_to_dbu 20]
  set room [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $size * $size}]} {$x < [$box xMax]} {incr x $size} {
      set key [list $x [expr {[$box yMin] / $size * $size}]]
      set w [expr {min([$box xMax], $x + $size) - max([$box xMin], $x)}]
      dict set room $key [expr {([dict exists $room $key] ? [dict get $room $key] : 0) + $fill * $w * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [inst_centre $inst] cx cy
    set key [list [expr {$cx / $size * $size}] [expr {$cy / $size * $size}]]
    if {[dict exists $room $key]} { dict set room $key [expr {[dict get $room $key] - [inst_area $inst]}] }
  }
  set moved 0
  dict for {b insts} $regs {
    set south {}
    set north {}
    foreach inst $insts {
      lassign [inst_centre $inst] cx cy
      if {$cy < $cut} { lappend south $inst } else { lappend north $inst }
    }
    if {$to eq "south" || ($to eq "larger" && [llength $south] >= [llength $north])} {
      set stay $south
      set go $north
      set side south
    } else {
      set stay $north
      set go $south
      set side north
    }
    if {[llength $go] == 0 || [llength $stay] == 0} continue
    # The mux4s that take the moving registers and stand on their side go too
    set movers $go
    set seen [dict create]
    foreach inst $go {
      foreach it [$inst getITerms] {
        if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
        foreach load [[$it getNet] getITerms] {
          set li [$load getInst]
          if {$li eq $inst || [dict exists $seen [$li getName]] || [string match u_* [$li getName]]} continue
          lassign [inst_centre $li] lx ly
          if {($side eq "south") == ($ly >= $cut)} { dict set seen [$li getName] 1; lappend movers $li }
        }
      }
    }
    set sx 0; set sy 0
    foreach inst $stay { lassign [inst_centre $inst] cx cy; incr sx $cx; incr sy $cy }
    set mx [expr {$sx / [llength $stay]}]; set my [expr {$sy / [llength $stay]}]
    # Each mover to the bin with room nearest to the staying registers' middle, on their side
    foreach inst $movers {
      set a [inst_area $inst]
      set best ""; set best_d 0
      dict for {key r} $room {
        if {$r < $a} continue
        lassign $key bx by
        if {($side eq "south") != ($by + $size / 2 < $cut)} continue
        set d [expr {abs($bx + $size / 2 - $mx) + abs($by + $size / 2 - $my)}]
        if {$best eq "" || $d < $best_d} { set best $key; set best_d $d }
      }
      dict set room $best [expr {[dict get $room $best] - $a}]
      lassign $best bx by
      set m [$inst getMaster]
      $inst setLocation [expr {$bx + ($moved % 4) * $size / 4 + $size / 8 - [$m getWidth] / 2}] [expr {$by + (($moved / 4) % 4) * $size / 4 + $size / 8}]
      incr moved
    }
    puts "table: block $b, [llength $go] registers and [expr {[llength $movers] - [llength $go]}] mux gates to its $side side"
  }
  # Each clock gate to the middle of its registers
  dict for {entry gate} $gates {
    set sx 0; set sy 0; set n 0
    foreach inst [dict get $regs [expr {$entry / 8}]] {
      if {![regexp "gen_entry\\\\?\\\[$entry\\\\?\\\]" [$inst getName]]} continue
      lassign [inst_centre $inst] cx cy; incr sx $cx; incr sy $cy; incr n
    }
    $gate setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  }
  puts "table: $moved cells moved"
}
