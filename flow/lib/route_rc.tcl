# WIRE CAPACITANCE AT EACH CORNER
# The kit's layer RC is one nominal figure for every corner, while sign-off times the slow corner with the
# extracted capacitance scaled by 1.12 and the fast corner with it scaled by 0.88 (flow/lib/eco_round.tcl).
# A level whose setup sets route_cap_scale, a dict of corner and factor, is timed and repaired on the
# global routes with the capacitance of each layer scaled by that corner's factor; TopMetal1, which the kit's
# RC file leaves out, is given its LEF figures. A level without it keeps the kit's figures.
proc scale_layer_rc {} {
  if {![info exists ::route_cap_scale]} {
    return
  }
  set file [open $::kit_dir/setRC.tcl]
  set text [read $file]
  close $file
  set layers [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $text]
  if {[llength $layers] != 4 * 5} {
    error "expected five layers in the kit's RC file, found [expr {[llength $layers] / 4}]"
  }
  set tech [ord::get_db_tech]
  set top_layer [$tech findLayer TopMetal1]
  set width [expr {[$top_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  # Ohm per square over the width in um gives Ohm per um, which set_layer_rc takes in kOhm.
  set top_r [expr {[$top_layer getResistance] / $width / 1000.0}]
  set top_c [expr {$width * [$top_layer getCapacitance] + 2 * [$top_layer getEdgeCapacitance]}]
  dict for {corner scale} $::route_cap_scale {
    foreach {- layer r c} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    set_layer_rc -corner $corner -layer TopMetal1 -resistance $top_r -capacitance [expr {$top_c * $scale}]
  }
}
