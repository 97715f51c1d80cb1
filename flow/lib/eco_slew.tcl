source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/$block/eco.tcl

# MACRO INPUT SLEW ON THE ROUTED DATABASE
# ECO_IN, the database that the rounds kept (flow/lib/eco_corners.tcl), is timed on its extraction at the
# slow corner. Each macro input whose slew exceeds eco_macro_slew_bound gets a buffer beside it, which then
# drives that pin alone; the rest of the net, and any diode beside the pin, stay on the old driver. The
# result is routed and saved as ECO_OUT. With no such pin, nothing is written.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set clock_tree_built 1
read_timing_views {slow}
read_db $build_dir/$eco_in.odb
read_constraints
source flow/lib/route_rc.tcl
scale_layer_rc
set_routing_layers -signal $signal_layers
set_dont_use $kit_dont_use
set_propagated_clock [all_clocks]
read_scaled_spef $build_dir/$eco_in.spef {slow}

set block [ord::get_db_block]
set slow_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $eco_macro_slew_bound} {
      lappend slow_pins [list $pin $iterm $slew]
    }
  }
}
puts "eco slew: [llength $slow_pins] macro input pins over $eco_macro_slew_bound ns"
if {![llength $slow_pins]} {
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set buffers 0
foreach entry $slow_pins {
  lassign $entry pin iterm slew
  # The buffer goes where the pin's diode, or else the pin, stands; legalization puts it beside.
  set location {}
  foreach load [[$iterm getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      set location [[$load getInst] getLocation]
    }
  }
  if {![llength $location]} {
    set box [$iterm getBBox]
    set location [list [$box xMin] [$box yMin]]
  }
  lassign $location x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name eco_slewbuf_$buffers -net_name eco_slewnet_$buffers
  puts [format "eco slew: eco_slewbuf_%d drives %s (%.3f ns)" $buffers [get_full_name $pin] $slew]
  incr buffers
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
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
puts "eco slew: $buffers buffers, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_slew.congestion.rpt

# ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report $report_dir/eco_slew.drc.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set rounds 0
while {[check_antennas -report_file $report_dir/eco_slew.antenna_$rounds.txt] && $rounds < 3} {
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
puts "eco slew: $violations routing violations, $rounds antenna rounds"
set antennas [check_antennas -report_file $report_dir/eco_slew.antenna.txt]
if {[check_macros] + [check_supplies $supply_nets]} {
  error "the design fails its checks after the slew ECO"
}
set out [open $build_dir/$eco_out.route w]
puts $out "violations $violations antenna_nets $antennas cells $buffers"
close $out
