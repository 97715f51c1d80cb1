source [file join [file dirname [info script]] levels.tcl]

set level [setting LEVEL]
if {$level ni {ecf_band ecf_top flat}} {
  fail "ECF_LEVEL is $level, not ecf_band, ecf_top or flat"
}
set mode [setting MODE func]
if {$mode ni {func bypass shift}} {
  fail "ECF_MODE is $mode, not func, bypass or shift"
}
set label "$level $corner $mode"
puts "clock tree $label"

read_views $level
read_netlists $level
read_parasitics $level

# Every set_max_transition of the SDC is recorded on its way to the timer.
set transition_limits {}
rename ::set_max_transition {}
proc ::set_max_transition {args} {
  lappend ::transition_limits $args
  ::sta::set_max_transition {*}$args
}
read_constraints $level $mode

set failures 0
proc verdict {pass} {
  if {$pass} {
    return PASS
  }
  incr ::failures
  return FAIL
}

# LATENCY AND SKEW
# Latency is the clock arrival at each register clock pin, midway between early and late, as sign-off
# measures it. Flat, the top's own registers and each band copy are also given apart.
set groups [dict create $level *]
if {$level eq "flat"} {
  set groups [dict create all * ecf_top top]
  foreach copy $band_copies {
    dict set groups $copy $copy/*
  }
}

set latencies [checked "clock latencies" $timing_messages {register_latencies}]
set figures {}
foreach clock {core_clk ref_clk} {
  if {![dict exists $latencies $clock]} {
    puts "CLOCK $label $clock reaches no register in $mode"
    continue
  }
  dict for {group pattern} $groups {
    set values {}
    dict for {pin latency} [dict get $latencies $clock] {
      if {$pattern eq "top" ? ![string match u_band?/* $pin] : [string match $pattern $pin]} {
        lappend values [sta::time_sta_ui $latency]
      }
    }
    if {![llength $values]} {
      fail "$label: no register of $group is clocked by $clock"
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "CLOCK %s %s %s registers %d latency min %.3f mean %.3f max %.3f skew %.3f ns" \
      $label $clock $group [llength $values] $least $mean $most [expr {$most - $least}]]
    dict set means $clock $group $mean
    if {$group eq [lindex [dict keys $groups] 0]} {
      dict lappend figures clock_latency_ns $mean
      dict lappend figures clock_skew_ns [expr {$most - $least}]
    }
  }
}

# FORWARDED CLOCK
# The chip clocks the far ends of the lanes from core_clk_out, and the lane budgets count from the mean
# arrival at the registers, so the chip's tree must reach its lane registers this much after the port.
if {$level ne "ecf_band"} {
  set vertex [lindex [[sta::find_pin core_clk_out] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival core_clk_out $corner]} {
    fail "$label: no clock arrival at core_clk_out"
  }
  set port_latency [sta::time_sta_ui [dict get $arrival core_clk_out $corner]]
  dict for {group mean} [dict get $means core_clk] {
    puts [format "FORWARD %s core_clk_out latency %.3f ns, core_clk registers of %s %.3f ns behind it" \
      $label $port_latency $group [expr {$mean - $port_latency}]]
  }
}

# BARS
# A level's limits may hold the figures as goals. Flat timing has no configuration of its own.
set goals {}
if {$level ne "flat"} {
  set goals [toml_entries signoff/$level.limits.toml goal]
}
set barred 0
foreach goal $goals {
  set figure [dict get $goal figure]
  if {$figure ni {clock_latency_ns clock_skew_ns}} {
    continue
  }
  incr barred
  set worst [tcl::mathfunc::max {*}[dict get $figures $figure]]
  foreach {key test} {max {$worst <= $bar} min {$worst >= $bar}} {
    if {[dict exists $goal $key]} {
      set bar [dict get $goal $key]
      puts [format "BAR %s %s %.3f %s %s %s" $label $figure $worst $key $bar [verdict [expr $test]]]
    }
  }
}
if {!$barred} {
  if {$level eq "flat"} {
    puts "BAR $label none: flat timing has no sign-off configuration, so the figures are reported without a verdict"
  } else {
    puts "BAR $label none: signoff/$level.limits.toml sets no goal on clock_latency_ns or clock_skew_ns, which sign-off\
      gives as figures only, so the figures are reported without a verdict"
  }
}

# CLOCK-TREE SLEW
# A limit with -clock_path, or one without -data_path, binds every pin of the tree: buffers, gates, the
# clock mux and the register clock pins.
set limit ""
foreach call $transition_limits {
  if {"-clock_path" in $call || "-data_path" ni $call} {
    set value [lindex [lsearch -all -inline -not -glob $call -*] 0]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
}
if {$limit eq ""} {
  puts "SLEW $label N/A: the SDC sets no set_max_transition on clock paths, so the slew of the clock tree has no limit of the project's own to meet"
} else {
  foreach clock [all_clocks] {
    if {[$clock is_generated] || [$clock is_virtual]} {
      continue
    }
    set pins [get_fanout -from [$clock sources] -flat]
    set worst 0.0
    set where ""
    set over 0
    foreach pin $pins {
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    puts [format "SLEW %s %s worst %.3f at %s, limit %.3f, %d of %d pins over %s" $label [get_name $clock] \
      $worst $where $limit $over [llength $pins] [verdict [expr {$over == 0}]]]
  }
}

# VERDICT
set development [expr {[setting PARASITICS extracted] eq "none" ? " (development run, no parasitics)" : ""}]
if {$failures} {
  puts "TREE $label FAIL: $failures items$development"
  exit 1
}
puts "TREE $label PASS$development"
