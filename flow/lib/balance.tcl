# The tree builder balances a block's clock pin like a register's, so the registers inside each band are
# clocked one insertion delay after the top's own. Each band's clock pin is taken off the tree and fed from
# the tree's root by a buffer chain of its own, and a delay chain in front of the tree brings the mean of
# the top's registers level with the mean over the bands' pin arrival plus their views' mean insertion.
source /opt/signoff/sdc.tcl

set chain_cell sg13g2_buf_16
set chain_spacing 250.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean of min and max clock_tree_path on a pin of a Liberty view, rise edges.
proc view_insertion {lib_file pin_name} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "no pin $pin_name in $lib_file"
  }
  set values {}
  set pattern {cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0 || ![regexp -start $at $pattern $text -> value]} {
      error "no $type on $pin_name in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_means {clock blocks} {
  set all [::clock_arrival::latencies $blocks]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    lappend times [dict get $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    return [expr {[dict get $corners slow] * 1e9}]
  }
  error "no clock arrival at $pin_name"
}

foreach {clock_pin root_pin} $balanced_clocks {
  # Chains from the root to each block's clock pin
  set root_net [[$block findITerm $root_pin] getNet]
  lassign [[[$block findITerm $root_pin] getInst] getLocation] root_x root_y
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $balanced_blocks} {
      continue
    }
    set iterm [$inst findITerm $clock_pin]
    set box [$iterm getBBox]
    set pin_x [expr {[$box xMin] - round(12 * $dbu)}]
    set pin_y [$box yMin]
    set count [expr {max(1, int(ceil(hypot($pin_x - $root_x, $pin_y - $root_y) / $dbu / $chain_spacing)))}]
    $iterm disconnect
    set net $root_net
    for {set index 1} {$index <= $count} {incr index} {
      set name "[$inst getName]_${clock_pin}_chain_$index"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] $name]
      $buffer setLocation [expr {$root_x + ($pin_x - $root_x) * $index / $count}] \
        [expr {$root_y + ($pin_y - $root_y) * $index / $count}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_out"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
    }
    $iterm connect $net
    lappend pins "[$inst getName]/$clock_pin"
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement

  # Delay chain in front of the tree
  set block_mean 0.0
  foreach pin $pins {
    set view [lindex [block_libs slow] 0]
    set block_mean [expr {$block_mean + [pin_arrival $pin] + [view_insertion $view $clock_pin]}]
  }
  set block_mean [expr {$block_mean / [llength $pins]}]
  set clock_name $clock_pin
  set top_mean [clock_means $clock_name $balanced_blocks]
  puts [format "balance %s: bands %.3f ns, top registers %.3f ns before the delay chain" $clock_name $block_mean $top_mean]
  set heads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match "*_chain_1" [[$iterm getInst] getName]]} {
      lappend heads $iterm
    }
  }
  if {[llength $heads] != 1} {
    error "[llength $heads] tree roots on [$root_net getName]"
  }
  set head [lindex $heads 0]
  set added 0
  while {$top_mean < $block_mean - 0.05 && $added < 60} {
    lassign [[$head getInst] getLocation] x y
    set name "${clock_name}_balance_$added"
    insert_buffer -net [$root_net getName] -load_pins [list "[[$head getInst] getName]/[[$head getMTerm] getName]"] \
      -buffer_cell $chain_cell -buffer_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set head [[$iterm getInst] findITerm A]
      }
    }
    incr added
    if {$added % 4 == 0} {
      estimate_parasitics -placement
      set top_mean [clock_means $clock_name $balanced_blocks]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set top_mean [clock_means $clock_name $balanced_blocks]
  puts [format "balance %s: %d delay buffers, bands %.3f ns, top registers %.3f ns" $clock_name $added $block_mean $top_mean]
}
