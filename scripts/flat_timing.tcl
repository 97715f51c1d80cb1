source [file join [file dirname [info script]] levels.tcl]

set mode [setting MODE]
if {$mode ni {func bypass shift}} {
  fail "ECF_MODE is $mode, not func, bypass or shift"
}
set label "$corner $mode"
puts "flat timing $label"
set out [file join [setting OUT build/flat] $corner $mode]
file mkdir $out

# BAND LIMITS
set port_entries [toml_entries signoff/ecf_band.toml timing.port]
set clock_entries [toml_entries signoff/ecf_band.toml timing.clock]

# DESIGN
read_views flat
read_netlists flat
read_parasitics flat

read_constraints flat $mode

# SLACK
set failures 0
set items 0
proc verdict {pass} {
  incr ::items
  if {$pass} {
    return PASS
  }
  incr ::failures
  return FAIL
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

foreach {side check} {max setup min hold} {
  set wns [checked "$check slack" $timing_messages {worst_slack -$side}]
  set tns [checked "$check slack" $timing_messages {total_negative_slack -$side}]
  set worst [checked "$check paths" $timing_messages {
    find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1
  }]
  if {![llength $worst]} {
    fail "$label: no $check path is timed"
  }
  set end [lindex $worst 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts [format "%s %s wns %.3f tns %.3f ns, worst %s to %s %s" [string toupper $check] $label $wns $tns \
    $start $finish [verdict [expr {$wns >= 0}]]]
  if {[catch {
    report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 > $out/$check.rpt
  } message]} {
    fail "$label: report_checks: $message"
  }
}

# BAND MEAN ARRIVALS
# The band's own check takes the mean of each of its clock pins apart, also in bypass and shift, where
# both pins carry ref_clk. Each cell in the fanout of a copy's clock pin is put in that pin's domain.
set domains {}
foreach copy $band_copies {
  foreach port {core_clk ref_clk} {
    foreach cell [get_fanout -from [get_pins $copy/$port] -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $domains $name] && [dict get $domains $name] ne $port} {
        fail "$label: $name is clocked from both core_clk and ref_clk of $copy"
      }
      dict set domains $name $port
    }
  }
}

proc domain {pin} {
  set cell [regsub {/[^/]+$} $pin ""]
  if {![dict exists $::domains $cell]} {
    fail "$::label: $cell is in the fanout of neither clock pin of its copy"
  }
  return [dict get $::domains $cell]
}

# {clock copy domain} holds the mean latency in ns of those registers of the copy.
set latencies [checked "clock latencies" $timing_messages {register_latencies}]
set sums {}
dict for {clock pins} $latencies {
  dict for {pin latency} $pins {
    set copy [lindex [split $pin /] 0]
    if {$copy in $band_copies} {
      dict lappend sums [list $clock $copy [domain $pin]] $latency
    }
  }
}
set means [dict map {key values} $sums {ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]}]

# PORT BUDGETS
# A budget is the time that the band keeps inside a cycle from its own mean clock arrival: the period of
# the clock at the band's register less the delay that the band's limits allow outside. On a flat path the
# boundary is the first or last leaf pin inside the copy, so the wire between the top's driver and the
# band's first cell counts outside. The inside time adds the setup uncertainty and the offset of the
# band register's clock from the copy's mean, and at an input the register's setup time, as the band's
# own check does. Clock arrivals are taken midway between early and late, so the derate on the tree is
# left out here. It is the band's own check that holds the budget with it.
proc uncertainty {clock} {
  set setup [lindex [bound $::clock_entries {name modes period_ns uncertainty_ns} $clock uncertainty_ns] 1]
  if {$setup eq ""} {
    fail "signoff/ecf_band.limits.toml gives no setup uncertainty for $clock in $::mode"
  }
  return $setup
}

# The offset of a clock pin from the mean of its copy's registers on the same band clock pin, in ns. A
# clock gate is no register and is measured here alone, with both edges.
proc offset {clock pin copy} {
  if {[dict exists $::latencies $clock $pin]} {
    set latency [dict get $::latencies $clock $pin]
  } else {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $found $clock $::corner]} {
      fail "$::label: no $clock latency at $pin"
    }
    set latency [dict get $found $clock $::corner]
  }
  set key [list $clock $copy [domain $pin]]
  if {![dict exists $::means $key]} {
    fail "$::label: no register of $copy is clocked by $clock"
  }
  return [expr {[ns $latency] - [dict get $::means $key]}]
}

# {inside boundary_wire clock net} of one flat path through the copy, or {} where it does not cross the boundary.
proc inside_time {end copy direction} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  set within [lmap point $points {string match $copy/* [lindex $point 0]}]
  if {$direction eq "input"} {
    set first [lsearch $within 1]
    if {$first < 1 || [lindex $within end] != 1} {
      return {}
    }
    lassign [lindex $points $first] pin arrival
    set wire [expr {$arrival - [lindex $points $first-1 1]}]
    set clock [get_name [$end target_clk]]
    set register [get_full_name [get_property $end endpoint_clock_pin]]
    set inside [expr {[lindex $points end 1] - $arrival + [ns [$end margin]] + [uncertainty $clock]
      - [offset $clock $register $copy]}]
  } else {
    set last [expr {[lsearch $within 0] - 1}]
    if {$last < 0} {
      return {}
    }
    lassign [lindex $points $last] pin arrival
    set wire [expr {[lindex $points $last+1 1] - $arrival}]
    # The launch clock's late arrival at the register is taken off, and its midway arrival put in.
    lassign [lindex $points 0] start
    set pins [lmap path_pin [[$end path] pins] {get_full_name $path_pin}]
    set register [lindex $pins [lsearch -exact $pins $start]+1]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
      fail "$::label: unparsed path tag '[[$end path] tag]'"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set vertex [lindex [[get_pins $register] vertices] 0]
    set late [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max]
    if {![dict exists $late [list $clock $::corner $edge]]} {
      fail "$::label: no late $clock arrival at $register"
    }
    set clocked [ns [expr {[[sta::find_clock $clock] time $edge] + [dict get $late [list $clock $::corner $edge]]}]]
    set inside [expr {$arrival - $clocked + [offset $clock $register $copy] + [uncertainty $clock]}]
  }
  return [list $inside $wire $clock [get_full_name [get_nets -of_objects [get_pins $pin]]]]
}

set classes {}
set class_pins {}
foreach copy $band_copies {
  foreach pin [get_pins $copy/*] {
    set port [regsub {\[\d+\]$} [get_name $pin] ""]
    set direction [get_property $pin direction]
    set allowed [bound $port_entries {name modes input_ns output_ns driver load_ff} $port ${direction}_ns]
    if {$allowed ne ""} {
      dict set classes $port direction $direction
      dict set classes $port allowed [lindex $allowed 1]
      dict lappend class_pins [list $port $copy] $pin
    }
  }
}

set budget_file [open $out/budgets.csv w]
puts $budget_file "port,direction,copy,inside_ns,budget_ns,boundary_wire_ns,flat_slack_ns,paths,net"
dict for {port class} $classes {
  set direction [dict get $class direction]
  set worst {}
  foreach copy $band_copies {
    set ends [checked "$port paths" $timing_messages {
      find_timing_paths -through [dict get $class_pins [list $port $copy]] -path_delay max -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1
    }]
    set largest {}
    set paths 0
    foreach end $ends {
      if {[$end is_path_delay] || [$end is_unconstrained]
          || ($direction eq "input" && ![$end is_check] && ![$end is_latch_check])} {
        continue
      }
      set found [inside_time $end $copy $direction]
      if {![llength $found]} {
        continue
      }
      incr paths
      lassign $found inside wire clock net
      set budget [expr {[ns [[sta::find_clock $clock] period]] - [dict get $class allowed]}]
      set slack [get_property $end slack]
      if {![llength $largest] || $inside - $budget > [lindex $largest 0] - [lindex $largest 1]} {
        set largest [list $inside $budget $wire $slack $net]
      }
    }
    if {![llength $largest]} {
      continue
    }
    lassign $largest inside budget wire slack net
    puts $budget_file [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%s" $port $direction $copy $inside $budget \
      $wire $slack $paths $net]
    if {![llength $worst] || $inside - $budget > [lindex $worst 0] - [lindex $worst 1]} {
      set worst [concat $largest [list $paths]]
    }
  }
  if {![llength $worst]} {
    puts "BUDGET $label $port $direction no timed path through the band pins N/A"
    continue
  }
  lassign $worst inside budget wire slack net paths
  puts [format "BUDGET %s %s %s inside %.3f budget %.3f margin %.3f at %s, flat slack %.3f %s" $label $port \
    $direction $inside $budget [expr {$budget - $inside}] $net $slack [verdict [expr {$inside <= $budget}]]]
}
close $budget_file

# VERDICT
set development [expr {[setting PARASITICS extracted] eq "none" ? " (development run, no parasitics)" : ""}]
if {$failures} {
  puts "FLAT $label FAIL: $failures of $items items$development"
  exit 1
}
puts "FLAT $label PASS: $items items$development"
