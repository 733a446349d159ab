# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set config $::env(CHECK_CONFIG)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
puts "check_floorplan: $level, $::env(CHECK_ODB) at stage $stage, settings from $config"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Targets of the specification
set targets [dict create \
  dbf_top [dict create die {1790 2910} top_layer met5 chains {0 1 2 3} max_chain 1000] \
  dbf_beam [dict create die {1030 687} top_layer met4 chains {0 1 2 3} max_chain 1000 utilization 50.0]]
if {![dict exists $targets $level]} {
  puts "check_floorplan: FAIL unknown level $level"
  exit 1
}
set target [dict get $targets $level]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_text {box} {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Read one setting of the level's flow, from the environment or its config.mk
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[catch {exec make --no-print-directory -s -f $::config --eval "print-setting: ; @echo \$($name)" print-setting} value]} {
    error "can't read $name from $::config: $value"
  }
  return [string trim $value]
}

# Read the open items of this level from the pending list
set pending [dict create]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^check_floorplan/$level/(\\S+)\\s+(.*)$" $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $handle
}

# Run one check: its body returns a list of problems and a summary
set passed 0
set failed 0
set open 0
set unchecked 0
proc check {name body} {
  if {[catch {uplevel #0 $body} outcome] == 1} {
    puts [format "check %-16s FAIL  could not run: %s" $name $outcome]
    incr ::failed
    return
  }
  lassign $outcome problems summary status
  set listed [dict exists $::pending $name]
  if {$status eq "unchecked"} {
    puts [format "check %-16s NOT CHECKED  %s" $name $summary]
    incr ::unchecked
  } elseif {[llength $problems] == 0} {
    puts [format "check %-16s PASS  %s" $name $summary]
    incr ::passed
    if {$listed} {
      puts "    FAIL  the pending row check_floorplan/$::level/$name lists a check that passes: remove it"
      incr ::failed
    }
  } else {
    set verdict [expr {$listed ? "OPEN" : "FAIL"}]
    puts [format "check %-16s %s  %s" $name $verdict $summary]
    foreach problem [lrange $problems 0 9] {
      puts "    $problem"
    }
    if {[llength $problems] > 10} {
      puts "    ... and [expr {[llength $problems] - 10}] more"
    }
    if {$listed} {
      puts "    pending: [dict get $::pending $name]"
      incr ::open
    } else {
      incr ::failed
    }
  }
}

# Sort the design's objects
set die [$block getDieArea]
set core [$block getCoreArea]
set cells {}
set macros {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc macros_of {master_pattern name_pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $found] {$::block findInst $name}]
}

proc edge_of {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box xMin] <= [$::die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$::die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$::die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$::die yMax]} {
        set side north
      } else {
        set side inside
      }
      lappend sides $side
    }
  }
  return [lsort -unique $sides]
}

proc pin_centre {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$axis eq "x"} {
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_ports {pattern} {
  if {[string first * $pattern] < 0} {
    set bterm [$::block findBTerm $pattern]
    return [expr {$bterm eq "NULL" ? {} : [list $bterm]}]
  }
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Judge a globally placed database by the places that legalization gives its cells
if {$stage in {floorplan pdn taps scan global_place}} {
  check legalization {
    detailed_placement
    list {} "cells legalized in memory, as the $stage database leaves them unlegalized"
  }
}

if {$level eq "dbf_top"} {
  set pll [lindex [macros_of dbf_pll u_pll] 0]
  set beams [macros_of dbf_beam u_beam*]
  set align_a [lindex [macros_of sky130_sram_1kbyte_* u_align_a*] 0]
  set align_b [lindex [macros_of sky130_sram_1kbyte_* u_align_b*] 0]
} else {
  set coef [lindex [macros_of sky130_sram_2kbyte_* *u_coef*] 0]
}

# Outline
check outline {
  lassign [dict get $target die] width height
  set problems {}
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  if {abs($die_width - $width) > 0.01 * $width || abs($die_height - $height) > 0.01 * $height} {
    lappend problems [format "die is %.1f x %.1f um, not about %s x %s um" $die_width $die_height $width $height]
  }
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "die origin is not at the southwest corner"
  }
  list $problems [format "die %.1f x %.1f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
}

# Macro places and orientations
check macros {
  set problems {}
  set expected {}
  if {$level eq "dbf_top"} {
    if {[llength $beams] != 4} {
      lappend problems "[llength $beams] partitions, not 4"
    }
    lappend expected [list $pll R0 25.0 25.0 1.0]
    lappend expected [list $align_a R0 40.0 900.0 5.0]
    lappend expected [list $align_b MX 40.0 1610.0 5.0]
    set k 0
    foreach beam $beams {
      lappend expected [list $beam R0 719.0 [expr {20.0 + 727.0 * $k}] 2.0]
      incr k
    }

    # Channels between the partitions
    for {set k 1} {$k < [llength $beams]} {incr k} {
      set gap [microns [expr {[[[lindex $beams $k] getBBox] yMin] - [[[lindex $beams [expr {$k - 1}]] getBBox] yMax]}]]
      if {$gap > 40.0 || $gap <= 0.0} {
        lappend problems [format "channel below %s is %.2f um, not up to 40 um" [[lindex $beams $k] getName] $gap]
      }
    }
  } else {
    # The SRAM stands 15 um inside the north and east core edges, to the next site and row
    lappend expected [list $coef R0 {} {} 0]
    set box [$coef getBBox]
    set north [microns [expr {[$core yMax] - [$box yMax]}]]
    set east [microns [expr {[$core xMax] - [$box xMax]}]]
    if {$north < 15.0 || $north > 15.0 + 2.72 || $east < 15.0 || $east > 15.0 + 0.46} {
      lappend problems [format "%s stands %.2f um inside the north and %.2f um inside the east core edge, not 15 um" [$coef getName] $north $east]
    }
  }
  foreach entry $expected {
    lassign $entry inst orient x y tolerance
    if {$inst eq ""} {
      lappend problems "a macro of the plan is missing"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is in orientation [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$x ne ""} {
      set box [$inst getBBox]
      if {abs([microns [$box xMin]] - $x) > $tolerance || abs([microns [$box yMin]] - $y) > $tolerance} {
        lappend problems "[$inst getName] at [box_text $box], not at ($x, $y)"
      }
    }
  }
  list $problems "places and orientations of [llength $expected] macros"
}

# Keep-outs
check keepouts {
  set problems {}
  set regions {}
  if {$level eq "dbf_top"} {
    set halo [um 25]
    set box [$pll getBBox]
    lappend regions [list "PLL halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set column [[lindex $beams 0] getBBox]
    lappend regions [list "partition column and channels" [$column xMin] [$die yMin] [$column xMax] [$die yMax]]
  } else {
    set box [$coef getBBox]
    lappend regions [list "SRAM strip north" [$box xMin] [$box yMax] [$core xMax] [$core yMax]]
    lappend regions [list "SRAM strip east" [$box xMax] [$box yMin] [$core xMax] [$core yMax]]
  }
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    foreach inst $cells {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        lappend problems "cell [$inst getName] at [box_text [$inst getBBox]] in the $name"
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
        lappend problems "row [$row getName] runs into the $name"
      }
    }
  }

  if {$level eq "dbf_top"} {
    lassign [lindex $regions 0] name x1 y1 x2 y2
    set x1 [expr {max($x1, [$die xMin])}]
    set y1 [expr {max($y1, [$die yMin])}]
    set box [$pll getBBox]

    # No core strap over the PLL or its halo
    foreach net {vccd1 vssd1} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[overlaps $shape $x1 $y1 $x2 $y2]} {
            lappend problems "$net strap at [box_text $shape] over the PLL halo"
          }
        }
      }
    }

    # Routing blockages over the halo ring on every routing layer, but for the pin corridors
    set ring [expr {double($x2 - $x1) * ($y2 - $y1) - double([$box getDX]) * [$box getDY]}]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 6} {
        continue
      }
      set covered 0.0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set dx [expr {min([$shape xMax], $x2) - max([$shape xMin], $x1)}]
        set dy [expr {min([$shape yMax], $y2) - max([$shape yMin], $y1)}]
        if {$dx > 0 && $dy > 0} {
          set covered [expr {$covered + double($dx) * $dy}]
        }
      }
      if {$covered < 0.9 * $ring} {
        lappend problems [format "routing blockages cover %.0f%% of the PLL halo on %s" [expr {100.0 * $covered / $ring}] [$layer getName]]
      }
    }
  }
  list $problems "cells and rows against the [join [lmap region $regions {lindex $region 0}] {, }]"
}

# Pin sides
check pins {
  set problems {}
  set groups {}
  if {$level eq "dbf_top"} {
    set band_low [microns [[$align_a getBBox] yMax]]
    set band_high [microns [[$align_b getBBox] yMin]]
    set channel [microns [expr {([[[lindex $beams 2] getBBox] yMax] + [[[lindex $beams 3] getBBox] yMin]) / 2}]]
    set halo_east [expr {[microns [[$pll getBBox] xMax]] + 25.0}]
    lappend groups [list "elem_*" west y $band_low $band_high]
    lappend groups [list "cmd_*" east y [expr {$channel - 100.0}] [expr {$channel + 100.0}]]
    lappend groups [list "rsp_*" east y [expr {$channel - 100.0}] [expr {$channel + 100.0}]]
    foreach port {ref_clk test_clk core_clk_out core_rst_n ref_rst_n test_mode scan_en scan_in* scan_out*} {
      lappend groups [list $port south x $halo_east [expr {$halo_east + 250.0}]]
    }

    # Beam outputs level with their partition's own pins
    set k 0
    foreach beam $beams {
      foreach iterm [$beam getITerms] {
        if {![regexp {^beam_(valid|data)(\[(\d+)\])?$} [[$iterm getMTerm] getName] -> kind - bit]} {
          continue
        }
        set port [expr {$kind eq "valid" ? "beam_valid\[$k\]" : "beam_data\[[expr {24 * $k + $bit}]\]"}]
        set box [$iterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend groups [list $port east y [expr {$y - 40.0}] [expr {$y + 40.0}]]
      }
      incr k
    }

    # PLL supply below the PLL, core supply at the met5 strap ends
    set pll_box [$pll getBBox]
    foreach port {vdda_pll vssa_pll} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        lappend problems "no $port pin"
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box yMin] > [$die yMin] || [$box xMin] < [$pll_box xMin] || [$box xMax] > [$pll_box xMax]} {
            lappend problems "$port pin at [box_text $box] is not on the south edge below the PLL"
          }
        }
      }
    }
    set supply_layer met5
    set supply_sides {west east}
  } else {
    set sram_south [microns [[$coef getBBox] yMin]]
    foreach port {bcast_* slot_* cfg_* clk rst_n scan_en scan_in* scan_out*} {
      lappend groups [list $port west y 0 [microns [$die yMax]]]
    }
    lappend groups [list "beam_*" east y 0 $sram_south]
    set supply_layer met4
    set supply_sides {}
  }

  set placed 0
  foreach group $groups {
    lassign $group pattern side axis low high
    set ports [signal_ports $pattern]
    if {[llength $ports] == 0} {
      lappend problems "no port matches $pattern"
    }
    foreach bterm $ports {
      set sides [edge_of $bterm]
      if {$sides ne $side} {
        lappend problems "[$bterm getName] is on the $sides edge, not $side"
        continue
      }
      set position [pin_centre $bterm $axis]
      if {$position < $low || $position > $high} {
        lappend problems [format "%s at %s = %.1f um, outside %.1f to %.1f um" [$bterm getName] $axis $position $low $high]
      }
      incr placed
    }
  }
  foreach net {vccd1 vssd1} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend problems "no $net pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend problems "$net pin at [box_text $box] is on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
    }
    foreach side [edge_of $bterm] {
      if {[llength $supply_sides] > 0 && $side ni $supply_sides} {
        lappend problems "$net has a pin on the $side edge, not at the met5 strap ends west and east"
      }
    }
  }
  list $problems "edges of $placed signal pins, supply pins on $supply_layer"
}

# Routing layers
check layers {
  set problems {}
  set top_layer [dict get $target top_layer]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set flow_layer [setting MAX_ROUTING_LAYER]
  set source "the flow and the database"
  if {$flow_layer eq ""} {
    set source "the database, the flow names no MAX_ROUTING_LAYER"
  } elseif {$flow_layer ne $top_layer} {
    lappend problems "the flow sets MAX_ROUTING_LAYER to $flow_layer, not $top_layer"
  }
  set db_level [$block getMaxRoutingLayer]
  if {$db_level != $top_level} {
    lappend problems "the database's top routing layer is level $db_level, not $top_layer (level $top_level)"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "[$net getName] wire on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  list $problems "top layer $top_layer in $source"
}

# Utilization
check utilization {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }

  # The rows cover exactly the core that the macros, halos and channels leave
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set free [expr {100.0 * $cell_area / $free_area}]
  set counted [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set problems {}
  set summary [format "%.1f%% of the free core (%.0f of %.0f um2), %.1f%% counting the macros" $free $cell_area $free_area $counted]
  if {[dict exists $target utilization]} {
    set limit [dict get $target utilization]
    if {$free > $limit} {
      lappend problems [format "%.1f%% of the free core is over the outline's %.0f%%" $free $limit]
    }
    append summary ", target $limit%"
  }
  list $problems $summary
}

# Scan chains
proc is_flop {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]
}

# Follow a net through buffers to the next chain element: a scan input, a
# lockup latch, a partition's scan pin or a chain output
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match *__dlxtn_* [[$inst getMaster] getName]]} {
        lappend found [list latch $inst]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      }
    }
  }
  return $found
}

check scan {
  set problems {}
  set max_chain [dict get $target max_chain]
  set flow_max [setting SCAN_MAX_LENGTH]
  set flow_chains [setting SCAN_CHAINS]
  set skip [setting SCAN_SKIP]
  set stitch_stage [setting SCAN_STITCH_STAGE]
  set chains [dict get $target chains]
  if {$flow_chains ne "" && $flow_chains != [llength $chains]} {
    lappend problems "the flow sets SCAN_CHAINS to $flow_chains, not [llength $chains]"
  }
  if {$flow_max ne "" && $flow_max > $max_chain} {
    lappend problems "the flow sets SCAN_MAX_LENGTH to $flow_max, over $max_chain"
  }

  # Trace each chain from its input
  set on_chain {}
  set lengths {}
  set stitched 0
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend lengths "-"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set ended ""
    while {$ended eq ""} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        set ended [expr {[llength $next] == 0 ? "an open net [$net getName]" : "a fork of [$net getName] to [join [lmap item $next {[lindex $item 1] getName}] {, }]"}]
        break
      }
      lassign [lindex $next 0] kind object
      switch $kind {
        port {
          set ended [$object getName]
        }
        block {
          set ended "[[$object getInst] getName]/[[$object getMTerm] getName]"
        }
        flop {
          if {[dict exists $on_chain [$object getName]]} {
            set ended "loop"
            break
          }
          dict set on_chain [$object getName] $chain
          incr length
          set last [$object getName]
          set net [[$object findITerm Q] getNet]
        }
        latch {
          set net [[$object findITerm Q] getNet]
        }
      }
      if {$net eq "NULL"} {
        set ended "open"
      }
    }
    if {$length > 0} {
      incr stitched
    }
    lappend lengths $length
    if {$ended ne "scan_out\[$chain\]"} {
      if {$length > 0} {
        lappend problems "chain $chain ends at $ended after $length flops, not at scan_out\[$chain\]"
      }
      continue
    }
    if {$length > $max_chain} {
      lappend problems "chain $chain has $length flops, over $max_chain"
    }
    if {$skip ne "" && [string match $skip $last]} {
      lappend problems "chain $chain ends on the synchronizer stage $last"
    }
  }

  if {$stitched == 0} {
    set order {floorplan pdn taps scan global_place place cts route final}
    if {$stitch_stage ne "" && [lsearch $order $stitch_stage] > [lsearch $order $stage]} {
      return [list {} "chains are stitched at $stitch_stage, after $stage" unchecked]
    }
    lappend problems "no chain is stitched, and the flow names no later stage for it (SCAN_STITCH_STAGE)"
  }

  # Every flop on a chain, but the first stages of the synchronizers
  set first_stages 0
  foreach inst $cells {
    if {![is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set first_stage [expr {$skip ne "" && [string match $skip $name]}]
    if {$first_stage && [dict exists $on_chain $name]} {
      lappend problems "synchronizer stage $name is on chain [dict get $on_chain $name]"
    } elseif {!$first_stage && ![dict exists $on_chain $name] && $stitched > 0} {
      lappend problems "flop $name is on no chain"
    }
    incr first_stages $first_stage
  }

  # The partitions' chains pass straight through the top
  if {$level eq "dbf_top"} {
    set k 0
    foreach beam $beams {
      for {set i 0} {$i < 4} {incr i} {
        set chain [expr {4 * $k + 4 + $i}]
        set next [chain_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        if {[llength $next] != 1 || [lindex $next 0 0] ne "block" || [[lindex $next 0 1] getInst] ne $beam
            || [[[lindex $next 0 1] getMTerm] getName] ne "scan_in\[$i\]"} {
          lappend problems "scan_in\[$chain\] does not reach [$beam getName]/scan_in\[$i\] alone"
        }
        set next [chain_successors [[$beam findITerm "scan_out\[$i\]"] getNet]]
        if {[llength $next] != 1 || [[lindex $next 0 1] getName] ne "scan_out\[$chain\]"} {
          lappend problems "[$beam getName]/scan_out\[$i\] does not reach scan_out\[$chain\] alone"
        }
      }
      incr k
    }
  }
  list $problems "chains [join $lengths {, }] flops long, $first_stages synchronizer first stages off the chains"
}

set total [expr {$passed + $failed + $open + $unchecked}]
puts "check_floorplan: $level, $passed passed, $failed failed, $open open on the pending list, $unchecked not checked"
if {$failed > 0 || $total == 0} {
  exit 1
}
