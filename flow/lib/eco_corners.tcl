source flow/lib/flow.tcl
if {[file exists flow/$block/eco.tcl]} {
  source flow/$block/eco.tcl
}

# ECO ON THE ROUTED DATABASE, IN ROUNDS
# Each round (flow/lib/eco_round.tcl, a session of its own) times its input on extracted parasitics at
# each corner, repairs it, routes what changed and saves the result. A round is judged on its output's
# extracted timing, not on the resizer's estimate: the top's first ECO, judged on the estimate, took setup
# from -0.069 to -1.234 ns. The stage keeps the best database of the rounds, the routed input included,
# and stops once a round makes things worse. The score is the worse of setup slack (slow corner) and hold
# slack (fast corner) under the flow's constraints.
# One round unless the level asks for more (eco_rounds): on the second-pass top a second round stopped in
# the resizer (RSZ-0074, no tree from the global routes for a net that the first round had rerouted), and a
# first round with the wire RC scaled to the corners and 0.3 ns of setup margin routed worse (-0.570 ns,
# TNS -50 ns) than this one (-0.499 ns).
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
file mkdir $build_dir/eco

# Round 0 is the routed database with the scan buffers' names that the SPEF reader can match.
read_db $build_dir/5_3_route.odb
source flow/lib/scan_names.tcl
write_db $build_dir/eco/r0.odb
write_verilog $build_dir/eco/r0.v

proc read_metrics {name} {
  set file [open $::report_dir/$name.metrics]
  set figures [dict create]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}

proc read_figures {name} {
  set figures [read_metrics $name]
  foreach key {wns tns hold slow_clock_pins} {
    if {![dict exists $figures $key]} {
      error "no $key in $::report_dir/$name.metrics"
    }
  }
  return $figures
}

proc score {figures} {
  return [expr {min([dict get $figures wns], [dict get $figures hold])}]
}

# A round whose input scores below the best so far stops before its repair.
proc run_round {in out} {
  set vars [list ECO_IN=eco/$in]
  if {$in ne "r0"} {
    lappend vars ECO_MIN_SCORE=[score [read_figures $::best]]
  }
  if {$out ne ""} {
    lappend vars ECO_OUT=eco/$out
  }
  exec env {*}$vars openroad -no_init -exit flow/lib/eco_round.tcl >@ stdout 2>@ stderr
}

set best r0
set round 0
while {1} {
  set in r$round
  if {$round < $eco_rounds} {
    run_round $in r[expr {$round + 1}]
  } else {
    run_round $in ""
  }
  set figures [read_figures $in]
  puts [format "eco: %s setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d clock pins near the slew bound" $in \
    [dict get $figures wns] [dict get $figures tns] [dict get $figures hold] [dict get $figures slow_clock_pins]]
  # A level whose first round changes its clocks (eco_first_round_kept) can't keep the routed input.
  if {$round == 1 && [info exists eco_first_round_kept] && $eco_first_round_kept} {
    puts "eco: $in changed the clock pins of the blocks and is kept over r0"
  } elseif {$in ne $best && [score $figures] < [score [read_figures $best]]} {
    puts "eco: $in is worse than $best, the rounds stop"
    break
  }
  set best $in
  if {$round == $eco_rounds} {
    break
  }
  incr round
}
puts "eco: $best kept"

# MACRO INPUT SLEW (flow/lib/eco_slew.tcl), where the level sets eco_macro_slew_bound
# A macro input over the bound on the kept database's extraction gets a buffer beside it. The result is
# timed on its own extraction and kept in place of the round.
if {[info exists eco_macro_slew_bound]} {
  file delete -force $build_dir/eco/slew.odb
  exec env ECO_IN=eco/$best ECO_OUT=eco/slew openroad -no_init -exit flow/lib/eco_slew.tcl >@ stdout 2>@ stderr
  if {[file exists $build_dir/eco/slew.odb]} {
    run_round slew ""
    set figures [read_figures slew]
    puts [format "eco: slew setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d clock pins near the slew bound" \
      [dict get $figures wns] [dict get $figures tns] [dict get $figures hold] [dict get $figures slow_clock_pins]]
    set best slew
    puts "eco: slew kept"
  }
}

# THE KEPT DATABASE
foreach suffix {odb v spef} {
  file copy -force $build_dir/eco/$best.$suffix $build_dir/5_4_eco.$suffix
}
set figures [read_figures $best]
if {$best eq "r0"} {
  set route [list violations [dict get [read_metrics 5_3_route] violations] antenna_nets 0 cells 0]
} else {
  set file [open $build_dir/eco/$best.route]
  set route [read $file]
  close $file
}
write_metrics 5_4_eco [dict merge $figures $route [list kept $best]]
