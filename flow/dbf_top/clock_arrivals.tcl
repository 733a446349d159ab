# Clock arrivals of the top's tree, shared by the clock tree and ECO stages
# Both stages time the same measures: the arrival at a pin midway between
# early and late at one corner, the top's own flops' earliest, mean and
# latest arrival, and the partition's insertion by its timing view.

# Path exceptions, noted as the SDC sets them
# The flow mode's exception through every scan data pin gives each register's
# clock paths tags that name those pins, which makes a clock arrival slow to
# read by its paths: the mean over every eighth register of run top-27's
# final database took 42.3 s with it set and 2.1 s with it off, the same to
# the last digit, and the arrivals of 584 clock pins read by property did
# not change. So both stages take the exceptions through pins off before they
# read clock arrivals. The others stay: with all of them off, those 584
# arrivals moved by up to 23.7 ns, since the false path from test_mode no
# longer stopped its input delay at the root muxes' select. OpenSTA adds a
# read's constraints to those in place, and with the first read's exceptions
# still set the second read's search for the port budgets' reference
# register took 21 to 24 minutes in each ECO round of run top-26, against
# 15 s with them off; so every exception comes off before the SDC is read
# again. Source this file before the SDC's first read.
if {[info commands sdc_noted_set_false_path] eq ""} {
  set ::sdc_exceptions {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command sdc_noted_$command
    proc $command {args} [format {
      foreach word $args {
        if {$word in {-rise_from -fall_from -rise_through -fall_through -rise_to -fall_to -comment}} {
          utl::error FLW 194 "%s $word: the flow can't take this exception off before it reads clock arrivals"
        }
      }
      lappend ::sdc_exceptions $args
      uplevel 1 [linsert $args 0 sdc_noted_%s]
    } $command $command]
  }
}

# Take off the noted exceptions, those through pins alone or all
proc exceptions_off {{which through}} {
  foreach words $::sdc_exceptions {
    if {$which eq "through" && [lsearch -exact $words -through] < 0} {
      continue
    }
    set keys {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$word in {-setup -hold -rise -fall}} {
        lappend keys $word
      } elseif {$word in {-from -through -to}} {
        lappend keys $word [lindex $words [incr i]]
      }
    }
    unset_path_exceptions {*}$keys
  }
}

# Read the SDC again, with no exception of an earlier read left
proc read_constraints_again {sdc} {
  exceptions_off all
  set ::sdc_exceptions {}
  read_constraints $sdc
}

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {name corner {clock core_clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

# Earliest, mean and latest arrival at the top's own flops at one corner
proc register_arrivals {corner} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sky130_fd_sc_hd__* [get_property [$pin instance] ref_name]]} {
      set time [clock_arrival [get_full_name $pin] $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Partition insertion delay from its timing view, midway between its earliest and latest register
proc view_insertion {corner} {
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    set in [open $lib]
    set text [read $in]
    close $in
    if {[regexp {cell\s*\(\s*"?dbf_beam"?\s*\)} $text]
        && [regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> early]
        && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  utl::error FLW 182 "no clock tree path for dbf_beam in $::env(MACRO_LIBS_[string toupper $corner])"
}

# Clock arrival at a pin at every corner, midway between early and late:
# {corner ns ...}, from one walk of the pin's paths
proc clock_arrivals_at {pin {clock core_clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop" [$path tag] -> corner]} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e9}
  }]
}

# Mean arrival at the top's own flops at every corner, {corner ns ...}, over
# every stride-th flop in name order
# With the path exceptions set, a path's tag names every pin of the flow
# mode's scan-data exception, which makes one register's walk take about
# 45 ms (4,641 registers took 208 s at one corner on run top-23's
# database). Every eighth register gives the
# mean within a few picoseconds of all of them, since the mean of 580 of
# 4,650 arrivals spread over about 1 ns has a standard error near 0.01 ns.
proc sampled_register_mean {stride} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sky130_fd_sc_hd__* [get_property [$pin instance] ref_name]]} {
      lappend pins [list [get_full_name $pin] $pin]
    }
  }
  set sums {}
  set counts {}
  set index 0
  foreach entry [lsort -index 0 $pins] {
    if {[incr index] % $stride != 1 && $stride > 1} {
      continue
    }
    dict for {corner time} [clock_arrivals_at [lindex $entry 1]] {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}
