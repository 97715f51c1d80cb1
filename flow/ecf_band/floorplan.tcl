# DIE AND CORE
# Three macro slots of 784.48 um with 20 um between them give the width. The height is two
# 512x64 rows, a 10 um halo on each pin edge and the logic band between them.
set sram_width 784.48
set sram_height 191.34
set sums_height 64.36
set slot_pitch [expr {$sram_width + 2 * $macro_halo}]
# A margin of whole tracks across and one row up and down keeps the outer rails inside the die.
set core_width 2393.76
set core_height [expr {ceil((2 * $sram_height + 2 * $macro_halo + $logic_band_height) / 3.78) * 3.78}]
set margin_x 2.40
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]" -site CoreSite

# The kit's Metal1 to Metal5 tracks miss the cells' grid: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# North row, pins facing south: line sums at the west end, then lines 0 and 1.
# South row, mirrored so that the pins face north: lines 2 and 3, then the projection bay.
proc sram_of {pattern} {
  set cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] SRAMs match $pattern"
  }
  return [get_full_name $cells]
}
set west_x $margin_x
set south_y $margin_y
set north_y [expr {$margin_y + $core_height - $sram_height}]
place_macro -macro_name [sram_of *u_sums*] -location "$west_x [expr {$margin_y + $core_height - $sums_height}]" -orientation R0 -exact
place_macro -macro_name [sram_of *u_line0*] -location "[expr {$west_x + $slot_pitch}] $north_y" -orientation R0 -exact
place_macro -macro_name [sram_of *u_line1*] -location "[expr {$west_x + 2 * $slot_pitch}] $north_y" -orientation R0 -exact
place_macro -macro_name [sram_of *u_line2*] -location "$west_x $south_y" -orientation MX -exact
place_macro -macro_name [sram_of *u_line3*] -location "[expr {$west_x + $slot_pitch}] $south_y" -orientation MX -exact
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Everything but the flow lane enters on the west end of the logic band, from south to north: ring and
# test, clocks and resets, the two links, the sample lane. The flow lane leaves on the east end.
# Groups take 1.26 um (three tracks) a pin, with 4 um between groups.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
proc pin_group {edge patterns} {
  set names [port_names $patterns]
  set low $::pin_next($edge)
  set high [expr {$low + [llength $names] * 1.26}]
  set_io_pin_constraint -region "$edge:[format %.2f $low]-[format %.2f $high]" -pin_names $names
  set ::pin_next($edge) [expr {$high + 4.0}]
}
set band_low [expr {$margin_y + $sram_height + $macro_halo}]
set band_high [expr {$margin_y + $core_height - $sram_height - $macro_halo}]
set pin_next(left) [expr {($band_low + $band_high) / 2 - 95.0}]
pin_group left {ring_* scan_* test_mode}
pin_group left {ref_rst_n cfg_rst_n ref_clk core_clk core_rst_n}
pin_group left {cov_* eig_*}
pin_group left {samp_*}
set pin_next(right) [expr {($band_low + $band_high) / 2 - 12.0}]
pin_group right {flow_*}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 3 -min_distance_in_tracks

# NETLIST CLEANUP
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
if {$remove_synthesis_buffers} {
  remove_buffers
}

# SCAN FLOPS
# The flops are swapped ahead of the power grid, since OpenROAD's scan_replace crashes on IHP after it.
free_scan_outputs {scan_out[0] scan_out[1]}
replace_scan_flops scan_en

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps run the full height and are the band's supply pins, the top joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 96.0 -offset 24.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4: Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# SUPPLY PINS
# pdngen makes pins only where straps meet the edge. The top joins the band from TopMetal2 across its
# whole height, so each TopMetal1 strap becomes a pin over its full length and nothing else is.
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set bterm [[ord::get_db_block] findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}
