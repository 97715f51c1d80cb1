# In bypass and shift the clock mux passes ref_clk to the core registers, so the ring, the reset
# synchronizers and the bands' ring logic share one clock with them. The PLL's reference input and the mux
# get ref_clk first, from a buffer at the port. Every other load of ref_clk, the top's own tree and a chain
# to each band's ref_clk pin, is then delayed to the mean arrival of the core registers through the mux.
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ref_chain_cell sg13g2_buf_16
set ref_chain_spacing 250.0
set ref_tolerance 0.05                 ;# ns
# Delay cells from the longest down, with their delay at the slow corner on a light load (ns).
set ref_delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.13}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Feeds a pin from the root net through buffers at most one chain spacing apart, the first at the root
# and the last at the pin, so that the root sees a short net. With straight set, a pin nearer than one
# spacing is connected to the root net itself. Returns the first buffer.
proc feed_by_chain {iterm straight prefix} {
  global block dbu ref_chain_cell ref_chain_spacing root_net root_xy
  set net $root_net
  lassign $root_xy root_x root_y
  lassign [iterm_xy $iterm] pin_x pin_y
  set distance [expr {hypot($pin_x - $root_x, $pin_y - $root_y) / $dbu}]
  if {$straight && $distance < $ref_chain_spacing} {
    set count 0
  } else {
    set count [expr {max(2, int(ceil($distance / $ref_chain_spacing)) + 1)}]
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  set first ""
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ref_chain_cell] "${prefix}_$index"]
    set fraction [expr {$index / double($count - 1)}]
    $buffer setLocation [expr {round($root_x + ($pin_x - $root_x) * $fraction)}] \
      [expr {round($root_y + ($pin_y - $root_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$index == 0} {
      set first $buffer
    }
    set net [odb::dbNet_create $block "${prefix}_${index}_out"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $iterm connect $net
  drop_unloaded $old_net
  return $first
}

# Tree buffers left without a load are taken out, up to the first net that still has one.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc register_means {clock skip {pins {}}} {
  set all [::clock_arrival::latencies $skip]
  set times {}
  if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
      if {![dict size $pins] || [dict exists $pins [sta::get_full_name $pin]]} {
        lappend times [dict get $corners slow]
      }
    }
  }
  if {![llength $times]} {
    error "no register on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

# The core registers' mean arrival as bypass times it: ref_clk through the mux, by case analysis on the
# mux select's mode pin for the measurement only.
proc bypass_mean {} {
  global ref_bypass_port skip_masters
  set core_pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip_masters] core_clk] {
    dict set core_pins [sta::get_full_name $pin] 1
  }
  set_case_analysis 1 [get_ports $ref_bypass_port]
  set mean [register_means ref_clk $skip_masters $core_pins]
  set_case_analysis 0 [get_ports $ref_bypass_port]
  return $mean
}

proc group_arrivals {} {
  global ref_groups ref_insertion skip_masters
  set arrivals {}
  dict for {group head} $ref_groups {
    if {$group eq "top"} {
      dict set arrivals top [register_means ref_clk $skip_masters]
    } else {
      dict set arrivals $group [expr {[pin_arrival $group] + $ref_insertion}]
    }
  }
  return $arrivals
}

# Delay cells behind a group's first buffer, sized to stay short of the delay so that the next pass only
# adds. Each new cell goes right behind the buffer, so the root net keeps its load, and sits at the
# buffer's load, so that buffers and not delay cells drive the chain's wires and the last load.
proc delay_group {first delay} {
  global ref_delay_cells ref_cells
  foreach iterm [[[$first findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set location [lmap value [iterm_xy $iterm] {expr {$value / double($::dbu)}}]
    }
  }
  set chain {}
  foreach {cell step} $ref_delay_cells {
    if {$cell eq [lindex $ref_delay_cells end-1]} {
      set count [expr {int(round($delay / $step))}]
    } else {
      set count [expr {int($delay / ($step * 1.15))}]
    }
    lappend chain {*}[lrepeat $count $cell]
    set delay [expr {$delay - $count * $step}]
  }
  foreach cell $chain {
    set name "ref_balance_[incr ref_cells]"
    insert_buffer -net [[[$first findITerm X] getNet] getName] -buffer_cell $cell -buffer_name $name \
      -net_name "${name}_net" -location $location
  }
  return [llength $chain]
}

# REFERENCE ROOT
set skip_masters [::clock_arrival::macros]
set port [$block findBTerm $ref_clock_port]
lassign [iterm_xy $port] port_x port_y
insert_buffer -net [[$port getNet] getName] -buffer_cell $ref_chain_cell -buffer_name ${ref_clock_port}_root \
  -net_name ${ref_clock_port}_root_net -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
set root [[lindex [[$port getNet] getITerms] 0] getInst]
set root_net [[$root findITerm X] getNet]
$root_net setSigType CLOCK
set root_xy [iterm_xy [$root findITerm X]]

# LOADS
set early_pins {}
foreach pin_name $ref_early_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  lappend early_pins $iterm
}
set band_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $balanced_blocks} {
    lappend band_pins [$inst findITerm $ref_clock_port]
  }
}
set tree_heads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni [concat $early_pins $band_pins]} {
    lappend tree_heads $iterm
  }
}
if {![llength $tree_heads]} {
  error "no tree behind the buffer at $ref_clock_port"
}
insert_buffer -net [$root_net getName] -load_pins [lmap iterm $tree_heads {iterm_name $iterm}] \
  -buffer_cell $ref_chain_cell -buffer_name ${ref_clock_port}_tree -net_name ${ref_clock_port}_tree_net \
  -location [lmap value [iterm_xy [lindex $tree_heads 0]] {expr {$value / double($dbu)}}]
foreach iterm [[[lindex $tree_heads 0] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tree_buffer [$iterm getInst]
  }
}
set ref_groups [list top [feed_by_chain [$tree_buffer findITerm A] 0 ${ref_clock_port}_tree_chain]]

# PLL AND CLOCK MUX
foreach iterm $early_pins {
  feed_by_chain $iterm 1 "[string map {/ _} [iterm_name $iterm]]_chain"
}

# BAND CHAINS
foreach iterm $band_pins {
  set name [iterm_name $iterm]
  dict set ref_groups $name [feed_by_chain $iterm 0 "[string map {/ _} $name]_chain"]
}
detailed_placement
global_connect
# view_insertion and pin_arrival are flow/lib/balance.tcl's, which runs first in the same session.
set ref_insertion [view_insertion [lindex [block_libs slow] 0] $ref_clock_port]

# DELAY TO THE BYPASS ARRIVAL
set ref_cells 0
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set target [bypass_mean]
  set added 0
  dict for {group arrival} [group_arrivals] {
    puts [format "ref balance pass %d: %s %.3f ns against %.3f ns" $pass $group $arrival $target]
    if {$target - $arrival > $ref_tolerance} {
      incr added [delay_group [dict get $ref_groups $group] [expr {$target - $arrival}]]
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
set target [bypass_mean]
set arrivals [group_arrivals]
puts [format "ref balance: %d delay cells, core registers through the mux %.3f ns, ref_clk groups %.3f to %.3f ns" \
  $ref_cells $target [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
