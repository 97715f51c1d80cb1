# ECO STEPS FOR A TOP WITH HARDENED BLOCKS
# A level's flow/LEVEL/eco.tcl turns these on; flow/lib/eco_round.tcl runs them on the routed database,
# timed on its extracted parasitics, ahead of its timing repair. Each step prints what it changed.

# Clock arrival at a pin in ns at one corner, rise edge, midway between early and late as sign-off's
# helper measures it (/opt/signoff/sdc.tcl).
proc eco_clock_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "no arrival of $clock at $pin_name at the $corner corner"
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e9}]
}

# The cells between a block pin and the root of its chain, from the pin back, each as {inst delay_ns}
# with its delay at the given corner. The walk ends at an instance named root_prefix*.
proc eco_chain_cells {pin_name clock root_prefix corner} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  set cells {}
  while {1} {
    set driver ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      error "the chain to $pin_name has no driver at net [[$iterm getNet] getName]"
    }
    set inst [$driver getInst]
    if {[string match "${root_prefix}*" [$inst getName]]} {
      return $cells
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "the chain to $pin_name passes [$inst getName], which has no input A"
    }
    set name [$inst getName]
    set delay [expr {[eco_clock_arrival $name/X $clock $corner] - [eco_clock_arrival $name/A $clock $corner]}]
    lappend cells [list $inst $delay]
    set iterm $input
    if {[llength $cells] > 100} {
      error "the chain to $pin_name has over 100 cells"
    }
  }
}

# Takes a single-input cell out of its net: its loads move to its input net, its output net goes, and
# the input net's wires are destroyed so that the round routes it again.
proc eco_remove_chain_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[llength [$out_net getBTerms]]} {
    error "[$inst getName] drives a port"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach net [list $out_net $in_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  odb::dbNet_destroy $out_net
}

# REFERENCE CLOCK PINS OF THE BLOCKS
# In bypass and shift the top drives both band clock pins from ref_clk. The band's own bypass mode takes
# its ring and core clocks as asynchronous, and its shift mode times them as one clock with both pins at
# the same time, so neither times every crossing between them as the top then clocks it. Flat, with the
# ref_clk pin y ns behind the core_clk pin, the crossings out of the core registers into the ring's
# synchronizers lose y of hold slack and the ring's release of the core reset synchronizer gains it.
# The reference balance (flow/lib/ref_balance.tcl) had delayed each band's ref_clk pin to the top's core
# registers, 1.9 to 2.5 ns after its core_clk pin at the slow corner, and flat timing then missed hold by
# 1.0 ns on the first kind. Delay cells of the balance come out of each band's chain until its ref_clk pin
# lies the offset behind its core_clk pin in bypass at the offset's corner, within the smallest cell left.
# The offset is {corner ns}.
proc eco_align_ref_pins {offset} {
  lassign $offset corner target
  set block [ord::get_db_block]
  set core_pin [lindex $::balanced_clocks 0]
  set_case_analysis 1 [get_ports $::ref_bypass_port]
  set plan {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::balanced_blocks} {
      continue
    }
    set name [$inst getName]
    set core [eco_clock_arrival $name/$core_pin $::ref_clock_port $corner]
    set ref [eco_clock_arrival $name/$::ref_clock_port $::ref_clock_port $corner]
    set cells [eco_chain_cells $name/$::ref_clock_port $::ref_clock_port "${::ref_clock_port}_root" $corner]
    set excess [expr {$ref - $core - $target}]
    if {$excess < -0.02} {
      error [format "eco: %s's ref_clk pin lies %.3f ns behind its core_clk pin in bypass at the %s corner, less than %.3f ns" \
        $name [expr {$ref - $core}] $corner $target]
    }
    set removed {}
    set taken 0.0
    set balance 0
    foreach cell [lsort -real -decreasing -index 1 $cells] {
      lassign $cell cell_inst delay
      if {![string match "ref_balance_*" [$cell_inst getName]]} {
        continue
      }
      incr balance
      if {$delay <= $excess - $taken + 0.02} {
        lappend removed $cell_inst
        set taken [expr {$taken + $delay}]
      }
    }
    puts [format "eco: %s bypass arrival at the %s corner: core_clk %.3f ns, ref_clk %.3f ns; %d of %d balance cells out, %.3f ns, offset %.3f ns" \
      $name $corner $core $ref [llength $removed] $balance $taken [expr {$ref - $core - $taken}]]
    dict set plan $name $removed
  }
  set_case_analysis 0 [get_ports $::ref_bypass_port]
  set count 0
  dict for {name removed} $plan {
    foreach cell_inst $removed {
      eco_remove_chain_cell $cell_inst
      incr count
    }
  }
  return $count
}

# LOADS ON THE BLOCKS' OUTPUTS
# The band's constraints put 20 fF on each output (set_load), and its port budgets hold with that load.
# The top's wires reach up to 90 fF on its extracted nets, and flat timing found cov_data[13] 54 ps over
# its 1.5 ns inside the band. An output whose load, wire and pins but its own, exceeds eco_block_output_load
# gets a buffer at the pin that drives the rest.
proc eco_net_load {net_name} {
  sta::redirect_string_begin
  report_net -digits 5 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "unparsed net report for $net_name: $text"
  }
  if {$high eq ""} {
    set high $low
  }
  if {![regexp {Driver pins\n\s*\S+ output \([^)]*\) ([0-9.]+)(?:-([0-9.]+))?} $text -> driver driver_high]} {
    error "unparsed driver in the net report for $net_name: $text"
  }
  return [expr {$high - $driver}]
}

proc eco_buffer_block_outputs {max_load cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::balanced_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set load [eco_net_load [$net getName]]
      if {$load > $max_load} {
        lappend targets [list $iterm $load]
      }
    }
  }
  set index 0
  foreach target $targets {
    lassign $target iterm load
    set net_name [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set name "eco_block_out_$index"
    insert_buffer -net $net_name -buffer_cell $cell -buffer_name $name -net_name "${name}_net" \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    puts [format "eco: %s drives %s/%s's %.1f fF" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {$load * 1000.0}]]
    incr index
  }
  return $index
}

# HOLD MARGIN ON THE CHIP'S INPUTS
# The port delays count from the register nearest the mean clock arrival. The top alone leaves the bands'
# registers out of that mean, as their view hides them; flat, they are in it. For core_clk the flat mean
# came 0.225 ns earlier at the fast corner (0.56 at the slow one), and flat timing missed hold by 42 ps from
# samp0_data[28] into band 0. For ref_clk, 516 of the 600 registers are the bands' ring registers, which the
# ref_clk pins above bring ahead of the top's own. Each entry {clock ports margin} lowers the minimum input
# delay of those ports by the margin for the repair, against the reference register of that clock in the
# constraints.
proc eco_input_hold_margin {entries} {
  set count 0
  foreach entry $entries {
    lassign $entry clock patterns margin
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "expected one reference register for $clock, found [llength $chosen]"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      error "no port matches $patterns"
    }
    set_input_delay -clock $clock -reference_pin $pin -min [expr {-$margin}] $ports
    puts [format "eco: %d inputs on %s get %.3f ns of hold margin against %s" [llength $ports] $clock $margin \
      [get_full_name $pin]]
    incr count [llength $ports]
  }
  return $count
}
