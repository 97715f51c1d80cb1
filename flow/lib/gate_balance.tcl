# The tree builder balances a clock gate's clock pin like a register's, so the registers behind each gate
# arrive one gate and one subtree later than the free registers beside it. Each gate, and each group of free
# registers on one leaf net, gets delay cells in front of it up to the latest gate's mean arrival.
source /opt/signoff/sdc.tcl

set delay_cell sg13g2_dlygate4sd1_1
set delay_step 0.30                    ;# ns, the delay cell at the slow corner with a light load
set buffer_cell sg13g2_buf_2
set buffer_step 0.09

proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[string match "sg13g2_slgcp*" $cell]} {
      return $inst
    }
    if {![string match "sg13g2_buf*" $cell] && ![string match "sg13g2_inv*" $cell]} {
      return ""
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return ""
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A group of several registers is driven by a clock buffer, with the delay cells in front of it: a delay
# cell on a leaf net of six registers gave 505 ps of slew at the slow corner.
set drive_cell sg13g2_buf_8
set drive_step 0.12

proc delay_in_front {net_name load_pins delay prefix} {
  global delay_cell delay_step buffer_cell buffer_step drive_cell drive_step gate_cells
  set drive {}
  if {[llength $load_pins] > 1} {
    set drive [list $drive_cell]
    set delay [expr {max(0.0, $delay - $drive_step)}]
  }
  set cells [expr {int($delay / $delay_step)}]
  set buffers [expr {int(round(($delay - $cells * $delay_step) / $buffer_step))}]
  set chain [concat $drive [lrepeat $cells $delay_cell] [lrepeat $buffers $buffer_cell]]
  # The new cell may land in the net's module, so the next one goes in front of whatever drives the load.
  set first [lindex $load_pins 0]
  foreach cell $chain {
    set name "${prefix}_[incr gate_cells]"
    insert_buffer -net [escaped $net_name] -load_pins [lmap pin $load_pins {escaped $pin}] -buffer_cell $cell \
      -buffer_name $name -net_name "${name}_net"
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [escaped $first]]] -filter "direction == output"]
    set first [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    set load_pins [list $first]
  }
  return [llength $chain]
}

proc clock_groups {clock skip} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] $clock] {
    set name [sta::get_full_name $pin]
    set gate [clock_gate_of [get_pins [escaped $name]]]
    if {$gate ne ""} {
      dict lappend groups "gate [get_full_name $gate]" [expr {[dict get $corners slow] * 1e9}]
    } else {
      set net [get_full_name [get_nets -of_objects [get_pins [escaped $name]]]]
      dict lappend groups "free $net" [list $name [expr {[dict get $corners slow] * 1e9}]]
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach {clock root_pin} $balanced_clocks {
  estimate_parasitics -placement
  set groups [clock_groups $clock $balanced_blocks]
  set target 0.0
  dict for {key values} $groups {
    if {[lindex $key 0] eq "gate"} {
      set target [expr {max($target, [mean $values])}]
    }
  }
  set gate_cells 0
  set moved 0
  dict for {key values} $groups {
    lassign $key kind name
    if {$kind eq "gate"} {
      set delay [expr {$target - [mean $values]}]
      set pin "$name/CLK"
      set net [get_full_name [get_nets -of_objects [get_pins [escaped $pin]]]]
      set loads [list $pin]
    } else {
      set delay [expr {$target - [mean [lmap value $values {lindex $value 1}]]}]
      set net $name
      set loads [lmap value $values {lindex $value 0}]
    }
    if {$delay > $buffer_step} {
      delay_in_front $net $loads $delay gate_balance
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set after [clock_groups $clock $balanced_blocks]
  set means {}
  dict for {key values} $after {
    if {[lindex $key 0] eq "gate"} {
      lappend means [mean $values]
    } else {
      lappend means [mean [lmap value $values {lindex $value 1}]]
    }
  }
  puts [format "gate balance %s: %d groups delayed with %d cells to %.3f ns; group means now %.3f to %.3f ns" \
    $clock $moved $gate_cells $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# CLOCK ROOT AND REFERENCE CLOCK
# The clock mux drove 316 fF at 1.0 ns, so its output gets a buffer common to the tree's root and the
# bands' chains. The reference clock is then balanced against the core latency behind that buffer, for
# bypass and shift, which time ref_clk through the mux as one clock with the ring and reset registers.
foreach pin $top_clock_root_pins {
  buffer_clock_pin $pin sg13g2_buf_16
}
detailed_placement
if {[info exists ref_clock_port]} {
  source flow/lib/ref_balance.tcl
}
