source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/block_eco.tcl
# A level's own ECO settings (flow/ecf_top/eco.tcl); a level without the file has none.
if {[file exists flow/$block/eco.tcl]} {
  source flow/$block/eco.tcl
}

# ONE ECO ROUND ON A ROUTED DATABASE
# ECO_IN, a database under the build folder named without .odb, is timed on its extracted parasitics at
# each corner; with ECO_OUT set, the round then repairs it, routes what changed and saves the result
# under that name. flow/lib/eco_corners.tcl runs the rounds and keeps the best database.
set eco_in $::env(ECO_IN)
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : ""}]
set eco_name [file tail $eco_in]

set clock_tree_built 1
# The typical corner is loaded for the clock-pin slew, which sign-off bounds there.
read_timing_views {slow fast typ}
read_db $build_dir/$eco_in.odb
# PARASITICS AT EACH CORNER
# Repair on the kit's nominal extraction left the top 0.5 ns short of sign-off's setup slack, so each corner
# reads it with sign-off's capacitance scale (flow/lib/flow.tcl).
proc read_corner_parasitics {stage spef} {
  exec env EXTRACT_STAGE=$stage EXTRACT_SPEF=$spef \
    openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  read_scaled_spef $spef [dict keys $::rc_scale]
}

# The constraints are read on the extracted parasitics, as sign-off reads them: at_mean_arrival picks the
# register nearest the mean clock arrival as the port budgets' reference, and on ideal wires it picks one
# that the routed tree reaches earlier than sign-off's pick.
read_corner_parasitics $eco_in $build_dir/$eco_in.spef
read_constraints
# The nets that the repair changes are timed on their global routes, with the level's capacitance scale.
source flow/lib/route_rc.tcl
scale_layer_rc
set_routing_layers -signal $signal_layers
set_dont_use $kit_dont_use
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_propagated_clock [all_clocks]

# Register clock pins whose slew at the typical corner comes within 5 ps of sign-off's 150 ps. The pins
# over it after the top's second-pass routing hung on 16-drive leaf buffers, on their nets' far ends.
set clock_slew_bound 0.145
proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner typ -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "unparsed slew report for [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $::clock_slew_bound} {
      lappend pins $pin
    }
  }
  return $pins
}

proc write_round_figures {name} {
  set figures [report_stage_timing $name]
  set slow_pins [slow_clock_pins]
  dict set figures slow_clock_pins [llength $slow_pins]
  write_metrics $name $figures
  return $figures
}

set figures [write_round_figures $eco_name]
if {$eco_out eq ""} {
  exit
}
set score [expr {min([dict get $figures wns], [dict get $figures hold])}]
if {[info exists ::env(ECO_MIN_SCORE)] && $score < $::env(ECO_MIN_SCORE)} {
  puts "eco: $eco_name scores $score ns, below $::env(ECO_MIN_SCORE) ns: no repair"
  exit
}

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# No electrical repair: its margins put single-drive buffers on long routed nets, which the last
# unrouted estimate found fast enough and the routed wires did not (the top's first ECO lost 1.2 ns).
# The resizer times the nets that it changes on global routes and the rest on the corners' parasitics.
remove_fillers
global_route -start_incremental

# A leaf net with a clock pin near the slew bound gets a buffer for each group of its register clock pins
# within 100 um, at the group's centre, and then drives only those buffers. On the top of commit 8409824 one
# buffer took the five slow pins of a leaf net, one of them 1.2 mm from the other four, and left that pin at
# 0.26 ns at the typical corner. With the slow pins alone in groups, a pin of the same net that had been
# under the bound read 0.152 ns behind the new buffers' wires, against sign-off's 0.150 ns.
set dbu [$block getDbUnitsPerMicron]
set clock_group_reach [expr {100 * $dbu}]
proc pin_location {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set far_pins {}
foreach pin [slow_clock_pins] {
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $far_pins $net_name]} {
    continue
  }
  set sinks {}
  foreach load [get_pins -of_objects $net] {
    if {[dict exists $register_clock_pins [get_full_name $load]]} {
      lappend sinks $load
    }
  }
  dict set far_pins $net_name $sinks
}
set clock_buffers 0
dict for {net pins} $far_pins {
  while {[llength $pins]} {
    lassign [pin_location [lindex $pins 0]] seed_x seed_y
    set group {}
    set rest {}
    foreach pin $pins {
      lassign [pin_location $pin] px py
      if {abs($px - $seed_x) + abs($py - $seed_y) <= $clock_group_reach} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set pins $rest

    set x 0
    set y 0
    foreach pin $group {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set location [list [expr {$x / double([llength $group]) / $dbu}] [expr {$y / double([llength $group]) / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location $location \
      -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
    puts "eco: eco_clkbuf_$clock_buffers drives [llength $group] clock pins of $net at $location"
    # The resizer times the new clock net without parasitics, so a level may give its loads more hold margin.
    if {[info exists eco_clock_hold_uncertainty]} {
      set_clock_uncertainty -hold $eco_clock_hold_uncertainty $group
    }
    incr clock_buffers
  }
}

# BLOCK PINS (flow/lib/block_eco.tcl), where the level's settings ask for them
# The bands' reference pins move in the first round only, so that a later round keeps the clocks that the
# first one set and repairs against them.
if {[info exists eco_ref_pin_offset] && $eco_name eq "r0"} {
  puts "eco: [eco_align_ref_pins $eco_ref_pin_offset] reference balance cells removed"
}
if {[info exists eco_block_output_load]} {
  puts "eco: [eco_buffer_block_outputs $eco_block_output_load $eco_block_output_buffer] block outputs buffered"
}

guard_macro_hold
if {[info exists eco_input_hold_margin]} {
  eco_input_hold_margin $eco_input_hold_margin
}
repair_timing -hold -hold_margin 0.05
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.05
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp

# HOLD IN BYPASS AND SHIFT
# A mode's constraints replace the corners' parasitics (flow/lib/mode_hold.tcl), and the SPEF can't be read
# back over nets that the repair above has split, so these modes are repaired on placement estimates.
# The incremental global route holds no routes of its own on a database loaded routed (EST-0005).
if {[info exists ref_clock_modes] && [llength $ref_clock_modes] > 0} {
  source flow/lib/mode_hold.tcl
  # A level may give chip inputs a hold margin in these modes too (eco_mode_input_hold_margin), against the
  # reference register of the mode's own constraints.
  if {[info exists eco_mode_input_hold_margin]} {
    rename read_mode_constraints read_mode_constraints_only
    proc read_mode_constraints {mode parasitics} {
      array unset ::clock_arrival::chosen
      read_mode_constraints_only $mode $parasitics
      if {$mode ne "flow"} {
        eco_input_hold_margin $::eco_mode_input_hold_margin
      }
    }
  }
  repair_mode_hold $ref_clock_modes -placement
}

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each net with a new, resized or moved cell is routed again.
set changed_insts 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_insts new, resized or moved cells, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/$eco_name.congestion.rpt

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set out_name [file tail $eco_out]
set drc_report $report_dir/$out_name.drc.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1

# ANTENNAS
set rounds 0
while {[check_antennas -report_file $report_dir/$eco_name.antenna_$rounds.txt] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_placement
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
  incr rounds
}
write_db $build_dir/$eco_out.odb
write_verilog $build_dir/$eco_out.v

# CHECKS
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco round: $violations routing violations, $rounds antenna rounds"
set antennas [check_antennas -report_file $report_dir/$out_name.antenna.txt]
if {[check_macros] + [check_supplies $supply_nets]} {
  error "the design fails its checks after the ECO round"
}
set out [open $build_dir/$eco_out.route w]
puts $out "violations $violations antenna_nets $antennas cells $changed_insts"
close $out
