# Clock arrivals of the top's tree, shared by the clock tree and ECO stages
# Both stages time the same measures: the arrival at a pin midway between
# early and late at one corner, the top's own flops' earliest, mean and
# latest arrival, and the partition's insertion by its timing view.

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
# A path's tag names every pin of the flow mode's scan-data exception, which
# makes one register's walk take about 45 ms (4,641 registers took 208 s at
# one corner on run top-23's database). Every eighth register gives the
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
