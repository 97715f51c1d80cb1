source flow/lib/flow.tcl
source flow/lib/checks.tcl

# Repair runs in a session of its own. After the tree, the session that built it no longer times the core
# clock behind the top's clock mux, while a session that reads the database again does.
# The port budgets count from the mean clock arrival, which the constraints find only once the tree exists.
set clock_tree_built 1
load_stage 4_1_cts {slow fast}
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]

# CLOCK FANOUT
source flow/lib/clock_fanout.tcl
split_clock_fanout 8 sg13g2_buf_16
detailed_placement

# CLOCK BALANCE
if {[llength $balanced_blocks]} {
  source flow/lib/balance.tcl
  source flow/lib/gate_balance.tcl
}

# CLOCK ROOTS
# A clock cell that drives the tree's root and the blocks' own chains gets a buffer at its output: the top's
# clock mux drove 316 fF at 1.0 ns. The buffer is common to all its loads, so the balance stands.
foreach pin $clock_root_pins {
  buffer_clock_pin $pin sg13g2_buf_16
}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
remove_rebuffer_chains
# Hold repair takes the shortest delay cell. On the band's port registers the hold window at the fast
# corner is narrower than what the longer cells add at the slow corner, where the pin budget has no room.
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
guard_macro_hold
repair_timing -hold -hold_margin 0.05
detailed_placement

# ANTENNA DIODES
# The rule sums the metal on a gate's net, layer by layer, and counts a diode or a driver only where metal
# no higher than the layer judged joins it to the gate. check_antennas reads the views, and three kinds of
# gate can break the rule in the GDS while it stays clean:
# - gates inside a hardened block, whose abstract states no antenna values. A diode goes beside each input
#   pin of the masters in antenna_input_pins; inside the level, beside each gate that an input port drives
#   (antenna_port_loads), where the wire of the level above ends;
# - gates that a master in antenna_output_loads drives, whose driver lies inside it or, for a black box,
#   nowhere in the GDS. A diode goes beside each of them;
# - an SRAM's inputs, whose own wire takes part of the limit beyond what its LEF states. Its masters stand
#   in antenna_input_pins.
# Each diode is placed at its pin or gate and legalized beside it, after the repairs, so that a repair
# buffer doesn't stand between a diode and its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set name "block_antenna_$::diodes"
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}]
}
# The gates on a net, without blocks, macros and diodes.
proc gate_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne [$::diode_master getName]} {
      lappend loads $load
    }
  }
  return $loads
}
set diode_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $antenna_input_pins && $master ni $antenna_output_loads} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} {
      continue
    }
    if {[$iterm isInputSignal] && $master in $antenna_input_pins} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal] && $master in $antenna_output_loads} {
      lappend diode_gates {*}[gate_loads $net]
    }
  }
}
if {$antenna_port_loads} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && [signal_net $net]} {
      lappend diode_gates {*}[gate_loads $net]
    }
  }
}
foreach load [lsort -unique $diode_gates] {
  lassign [[$load getInst] getLocation] x y
  add_diode [$load getNet] $x $y
}
puts "antenna diodes: $diodes diodes"
detailed_placement
check_placement -verbose
global_connect

# CHECKS
if {[check_macros] + [check_supplies $supply_nets] + ([check_constrained] && $unconstrained_fatal)} {
  error "the design fails its checks after the clock tree"
}

# TIMING
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts.skew.txt
write_metrics 4_cts [report_stage_timing 4_cts]
save_stage 4_cts
