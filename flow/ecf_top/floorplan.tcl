# DIE AND CORE
# A column of four bands with 20 um channels, the top column on their west and a strip for the flow
# lane's port buffers on their east.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_master [[ord::get_db] findMaster ecf_band]
set band_width [expr {[$band_master getWidth] / double($dbu)}]
set band_height [expr {[$band_master getHeight] / double($dbu)}]
set margin_x 2.40
set margin_y 3.78
set core_width [expr {ceil(($top_column_width + $band_width + $east_strip) / 0.48) * 0.48}]
set core_height [expr {ceil((4 * $band_height + 3 * $band_channel) / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]" -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PLL AND KEEP-OUT
# The PLL sits in the south-west corner. Its keep-out, the PLL and 20 um all round, gets no rows and
# no wire below TopMetal2. Metal2 stays open in the strip above the PLL, where the wires reach its pins.
set pll_x $margin_x
set pll_y $margin_y
place_macro -macro_name u_pll -location "$pll_x $pll_y" -orientation R0 -exact
[[ord::get_db_block] findInst u_pll] setPlacementStatus FIRM
cut_rows -halo_width_x $pll_halo -halo_width_y $pll_halo

set pll_top [expr {$pll_y + 160.0}]
set keepout_x [expr {$pll_x + 160.0 + $pll_halo}]
set keepout_y [expr {$pll_top + $pll_halo}]
proc keepout_obstruction {layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach layer {Metal1 Metal3 Metal4 Metal5 TopMetal1} {
  keepout_obstruction $layer 0 0 $keepout_x $keepout_y
}
keepout_obstruction Metal2 0 0 $keepout_x $pll_top
keepout_obstruction Metal2 [expr {$pll_x + 160.0}] $pll_top $keepout_x $keepout_y
create_blockage -region "0 0 $keepout_x $keepout_y"

# BANDS
# All four bands R0, u_band0 at the north end. Rows stop 10 um short of them, so the channels hold no cells.
set band_x [expr {$margin_x + $top_column_width}]
foreach index {0 1 2 3} {
  set band_y [expr {$margin_y + (3 - $index) * ($band_height + $band_channel)}]
  place_macro -macro_name u_band$index -location "$band_x $band_y" -orientation R0 -exact
  [[ord::get_db_block] findInst u_band$index] setPlacementStatus FIRM
}
cut_rows -halo_width_x $band_halo -halo_width_y $band_halo

# PINS
# Sample lanes on the west and flow lanes on the east, each at its band's own pins. Ring, reference
# clock, resets and test pins on the south edge between the PLL keep-out and u_band3.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
proc band_pin_span {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low ""
  set high ""
  foreach mterm [[[ord::get_db] findMaster ecf_band] getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
lassign [band_pin_span samp_*] samp_low samp_high
lassign [band_pin_span flow_*] flow_low flow_high
foreach index {0 1 2 3} {
  set band_y [expr {$margin_y + (3 - $index) * ($band_height + $band_channel)}]
  set_io_pin_constraint -region "left:[expr {$band_y + $samp_low - 5}]-[expr {$band_y + $samp_high + 5}]" \
    -pin_names [port_names "samp${index}_*"]
  set_io_pin_constraint -region "right:[expr {$band_y + $flow_low - 5}]-[expr {$band_y + $flow_high + 5}]" \
    -pin_names [port_names "flow${index}_*"]
}
set_io_pin_constraint -region "bottom:[expr {$keepout_x + 4}]-[expr {$band_x - 4}]" \
  -pin_names [port_names {ring_* ref_clk ref_rst_n core_rst_n pll_bypass test_mode scan_* core_clk_out core_rst_out_n}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 3 -min_distance_in_tracks

# NETLIST CLEANUP
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
if {$remove_synthesis_buffers} {
  remove_buffers
}

# SCAN FLOPS
# The flops are swapped ahead of the power grid, since OpenROAD's scan_replace crashes on IHP after it.
free_scan_outputs [port_names {scan_out*}]
replace_scan_flops scan_en

# POWER GRID
set vdda_net [odb::dbNet_create [ord::get_db_block] VDDA]
$vdda_net setSpecial
$vdda_net setSigType POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps cross the die from west to east and are the top's supply pins at both ends. They
# start above the PLL keep-out, so that nothing digital runs over the PLL and its VDDA. TopMetal1
# straps stand in the top column and the east strip, where Metal1 rails feed the cells.
set pair_pitch 60.0
set east_rows [expr {$top_column_width + $band_width + $band_halo}]
set east_offset [expr {fmod(($east_rows + $core_width) / 2 - 6.0, $pair_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $pair_pitch -offset $east_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 8.0 -pitch 100.0 \
  -offset [expr {$keepout_y + 6.0 - $margin_y}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The bands' supply pins are their TopMetal1 straps.
define_pdn_grid -name bands -macro -cells ecf_band -grid_over_pg_pins
add_pdn_connect -grid bands -layers {TopMetal1 TopMetal2}
pdngen

# PLL SUPPLIES
# VDDA comes in alone on a TopMetal2 strap from the south edge to the PLL's pin and is joined to
# nothing else. The PLL's ground goes north on TopMetal2 to the lowest VSS strap, which lies below
# every VDD strap.
proc supply_strap {net_name x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[ord::get_db_block] findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer TopMetal2] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}
set vdda_bterm [odb::dbBTerm_create $vdda_net VDDA]
$vdda_bterm setIoType INOUT
$vdda_bterm setSigType POWER
supply_strap VDDA [expr {$pll_x + 20}] 0 [expr {$pll_x + 40}] [expr {$pll_y + 156}]
set vdda_pin [odb::dbBPin_create $vdda_bterm]
odb::dbBox_create $vdda_pin [[[ord::get_db] getTech] findLayer TopMetal2] \
  [expr {round(($pll_x + 20) * $dbu)}] 0 [expr {round(($pll_x + 40) * $dbu)}] [expr {round(($pll_y + 4) * $dbu)}]
$vdda_pin setPlacementStatus FIRM

set lowest_vss ""
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
      if {$lowest_vss eq "" || [$box yMin] < [$lowest_vss yMin]} {
        set lowest_vss $box
      }
    }
  }
}
supply_strap VSS [expr {$pll_x + 120}] [expr {$pll_y + 4}] [expr {$pll_x + 140}] [expr {[$lowest_vss yMax] / double($dbu)}]
