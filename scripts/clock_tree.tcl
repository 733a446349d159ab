# Clock tree over both levels

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss_100C_1v60"}]
puts "clock_tree: dbf_top over both levels, $mode mode, $corner"

# Find a clock slew limit
set slew_limit ""
set slew_source ""
foreach sdc {constraints/dbf_top.sdc constraints/dbf_beam.sdc} {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]
        && ($slew_limit eq "" || $value < $slew_limit)} {
      set slew_limit $value
      set slew_source "set_max_transition -clock_path in $sdc"
    }
  }
  close $handle
}
if {[info exists ::env(CHECK_CLOCK_SLEW_NS)] && $::env(CHECK_CLOCK_SLEW_NS) ne ""} {
  set slew_limit $::env(CHECK_CLOCK_SLEW_NS)
  set slew_source "CHECK_CLOCK_SLEW_NS"
}
if {$slew_limit eq ""} {
  puts "clock_tree: neither SDC sets set_max_transition -clock_path, so clock slew is not measured here"
} else {
  puts "clock_tree: clock slew limit $slew_limit ns from $slew_source"
}

# Skip shift without a limit
# Shift judges clock slew alone, so it has nothing to check then.
if {$mode ne "func" && $slew_limit eq ""} {
  puts [format "%-46s %-4s  %s" clock_tree/slew/$mode/$corner NOTE "not applicable: no slew limit on clock paths"]
  puts "clock_tree: $mode mode, $corner: nothing to check"
  exit 0
}

# Load both levels flat
set script clock_tree
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit [setting CHECK_INSERTION_NS 6.0]
set skew_limit [setting CHECK_SKEW_NS 0.7]

# Read the lead of core_clk_out that the port budgets allow for
set lead_limit ""
set handle [open constraints/dbf_top.sdc]
foreach line [split [read $handle] "\n"] {
  regexp {^\s*set\s+clock_out_lead\s+([0-9.]+)\s*$} $line -> lead_limit
}
close $handle
set lead_limit [setting CHECK_CLOCK_OUT_LEAD_NS $lead_limit]

# Collect the core_clk sinks
# Every flop, latch and SRAM clock pin is a sink, and the clock gates are
# not. Each keeps its late and early rising arrival. A clock pin that no
# clock reaches fails, unless a tie cell holds it (port 1 of u_coef).
set sinks {}
if {$mode eq "func"} {
  item clock_tree/sinks/$corner {
    set others 0
    set tied 0
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match *clkp_* [get_property $cell ref_name]]} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {"core_clk" in $clocks} {
        dict set sinks [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      } elseif {[llength $clocks] > 0} {
        incr others
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        if {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
          incr tied
        } else {
          lappend unclocked [get_full_name $pin]
        }
      }
    }
    set text "[dict size $sinks] on core_clk, $others on other clocks, $tied tied off"
    if {[dict size $sinks] == 0} {
      result clock_tree/sinks/$corner FAIL "$text: core_clk reaches no register"
    } elseif {[llength $unclocked] > 0} {
      result clock_tree/sinks/$corner FAIL "$text, [llength $unclocked] reached by no clock, first [lrange $unclocked 0 3]"
    } else {
      result clock_tree/sinks/$corner PASS "$text, every other register clock pin reached by a clock"
    }
  }
}

# Report arrivals by level
if {[dict size $sinks] > 0} {
  set partition_names [lmap partition $partitions {get_full_name $partition}]
  set groups {}
  dict for {pin times} $sinks {
    set first [lindex [split $pin /] 0]
    set group [expr {$first in $partition_names ? $first : "top"}]
    dict lappend groups $group [lindex $times 0]
  }
  foreach group [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $group]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    result clock_tree/arrival/$group/$corner NOTE [format "%d sinks from %.3f to %.3f ns, mean %.3f ns" \
      [llength $times] [lindex $times 0] [lindex $times end] $mean]
  }
}

# Measure insertion from the PLL
if {[dict size $sinks] > 0} {
  item clock_tree/insertion/$corner {
    set latest ""
    dict for {pin times} $sinks {
      if {$latest eq "" || [lindex $times 0] > [lindex [dict get $sinks $latest] 0]} {
        set latest $pin
      }
    }
    set insertion [lindex [dict get $sinks $latest] 0]
    set text [format "%.3f ns to %s" $insertion $latest]
    if {$corner ne "ss_100C_1v60"} {
      result clock_tree/insertion/$corner NOTE "$text (limited at the slow corner)"
    } elseif {$insertion > $insertion_limit} {
      result clock_tree/insertion/$corner FAIL "$text, over $insertion_limit ns"
    } else {
      result clock_tree/insertion/$corner PASS "$text, limit $insertion_limit ns"
    }
  }

  # Measure skew over both levels
  # Skew is the spread of late arrivals over every sink, with no credit for
  # a common path.
  item clock_tree/skew/$corner {
    set earliest ""
    set latest ""
    dict for {pin times} $sinks {
      if {$earliest eq "" || [lindex $times 0] < [lindex [dict get $sinks $earliest] 0]} {
        set earliest $pin
      }
      if {$latest eq "" || [lindex $times 0] > [lindex [dict get $sinks $latest] 0]} {
        set latest $pin
      }
    }
    set skew [expr {[lindex [dict get $sinks $latest] 0] - [lindex [dict get $sinks $earliest] 0]}]
    set text [format "%.3f ns between %s and %s" $skew $earliest $latest]
    if {$skew > $skew_limit} {
      result clock_tree/skew/$corner FAIL "$text, over $skew_limit ns"
    } else {
      result clock_tree/skew/$corner PASS "$text, limit $skew_limit ns"
    }
  }

  # Compare core_clk_out with the port registers
  # Both sides take the midpoint of early and late arrival, as the port
  # budgets do.
  item clock_tree/core_clk_out/$corner {
    set port_registers {}
    set inputs [get_ports {elem_valid elem_first elem_data[*] cmd_valid cmd_last cmd_data[*]}]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend port_registers [get_full_name [get_property $path_end endpoint]]
    }
    set outputs [get_ports {elem_ready cmd_ready rsp_valid rsp_data[*] beam_valid[*] beam_data[*]}]
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
      lappend port_registers [get_full_name [get_property $path_end startpoint]]
    }
    set arrivals {}
    foreach name [lsort -unique $port_registers] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1 && [dict exists $sinks [get_full_name $clock_pin]]} {
        dict set arrivals [get_full_name $clock_pin] [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
      }
    }
    if {[dict size $arrivals] == 0} {
      error "no port register found"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    # Check the port's driver, since the port itself carries the generated clock core_clk_out
    set port [[sta::top_instance] find_pin core_clk_out]
    if {$port eq "NULL"} {
      error "no port core_clk_out"
    }
    set driver [get_pins -quiet -of_objects [get_nets -quiet core_clk_out] -filter "direction == output"]
    if {[llength $driver] != 1 || "core_clk" ni [lmap clock [get_property $driver clocks] {get_name $clock}]} {
      error "core_clk does not reach the driver of core_clk_out"
    }
    set late [get_property $port arrival_max_rise]
    set early [get_property $port arrival_min_rise]
    set latency [expr {($late + $early) / 2.0}]
    set offset [expr {$latency - $mean}]
    set text [format "latency %.3f ns, mean of %d port registers %.3f ns, %+.3f ns apart" $latency [dict size $arrivals] $mean $offset]
    if {$lead_limit eq ""} {
      error "constraints/dbf_top.sdc sets no clock_out_lead"
    } elseif {$offset > 0.0 || $offset < -$lead_limit} {
      result clock_tree/core_clk_out/$corner FAIL "$text, outside the lead of 0 to $lead_limit ns that the port budgets allow"
    } else {
      result clock_tree/core_clk_out/$corner PASS "$text, within the lead of 0 to $lead_limit ns that the port budgets allow"
    }
  }
}

# Measure slew on the clock network
if {$slew_limit eq ""} {
  result clock_tree/slew/$mode/$corner NOTE "not applicable: no slew limit on clock paths"
} else {
  item clock_tree/slew/$mode/$corner {
    set over {}
    set worst ""
    set worst_slew 0.0
    set count 0
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin]} {
        continue
      }
      incr count
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    if {$count == 0} {
      error "no pin of the clock network found"
    }
    set text [format "worst %.3f ns at %s over %d clock pins" $worst_slew $worst $count]
    if {[llength $over] > 0} {
      result clock_tree/slew/$mode/$corner FAIL "$text, [llength $over] over $slew_limit ns"
      foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        puts [format "    %.3f ns at %s" {*}$entry]
      }
    } else {
      result clock_tree/slew/$mode/$corner PASS "$text, limit $slew_limit ns"
    }
  }
}

puts "clock_tree: $mode mode, $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
