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

# BLOCK PIN ANTENNAS
# A hardened block's abstract states no antenna values, so the router can leave a long wire on a gate
# inside the block, or on a gate that the block drives, with check_antennas clean. A diode goes beside
# each input pin of the block, and beside each gate that one of its outputs drives.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $antenna_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "block pin antennas: $diodes diodes"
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
