set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/lib/kit.tcl
source flow/$block/setup.tcl

set_thread_count 8

# VIEWS
proc read_physical_views {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach master $::sram_masters {
    read_lef [kit_macro_lef $master]
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

proc read_timing_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::kit_cell_lib($corner)
    foreach master $::sram_masters {
      read_liberty -corner $corner [kit_macro_lib $master $corner]
    }
    foreach lib [block_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  source $::kit_dir/setRC.tcl
}

# PARASITICS AT EACH CORNER
# Sign-off times the slow corner with maximum and the fast corner with minimum RC: the kit's nominal
# extraction, with its capacitance scaled by 1.12 and 0.88 ('signoff help timing', corners and parasitics;
# the factors stand in the C_UNIT of sign-off's own SPEF files).
set rc_scale {slow 1.12 fast 0.88 typ 1.0}
proc read_scaled_spef {spef corners} {
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner $corners {
    set scale [dict get $::rc_scale $corner]
    set scaled [file rootname $spef].$corner.spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]} {
      error "no '*C_UNIT 1 PF' line in $spef"
    }
    set out [open $scaled w]
    puts -nonewline $out $corner_text
    close $out
    if {[llength $corners] == 1} {
      read_spef $scaled
    } else {
      read_spef -corner $corner $scaled
    }
  }
}

# STAGE DATABASES
proc load_stage {stage corners} {
  read_timing_views $corners
  read_db $::build_dir/$stage.odb
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_verilog $::build_dir/$stage.v
}

# ELECTRICAL REPAIR
# The flow's own slew bound, tighter than Liberty's, keeps long nets from weak drivers off the critical
# paths: after global routing the top had o21ai_1 outputs at 3.6 ns on 245 fF, inside Liberty's limits.
# A cap margin of 30% leaves room for what detailed routing adds: the SRAMs' A_DOUT nets grew from within
# the 64 fF limit at global routing to 84.5 fF routed. Inputs that the flow's constraints hold by case
# analysis read as constants to the resizer, which leaves their nets unrepaired (the top's test_mode drove
# 85 clock-gate SCE pins at 9.9 ns), so they are freed for the repair and held again after it.
set flow_max_slew 1.0
proc repair_electrical {} {
  set held [expr {[info exists ::case_held_ports] ? $::case_held_ports : {}}]
  dict for {port value} $held {
    unset_case_analysis [get_ports $port]
  }
  set_max_transition $::flow_max_slew [current_design]
  repair_design -slew_margin 10 -cap_margin 30
  dict for {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# SRAM HOLD GUARD
# The band's hold misses after routing were all SRAM address inputs, up to 74 ps at the fast corner on
# extracted parasitics after a repair with 40 ps of margin on estimated ones. Hold repair gives paths
# into an SRAM 0.10 ns more margin than the rest by a hold uncertainty on its clock pin, in the flow only.
proc guard_macro_hold {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      set_clock_uncertainty -hold 0.15 [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/A_CLK"]
    }
  }
}

# CLOCK PIN BUFFERS
# A buf_16 at an output pin that drives a clock, placed at the pin and driving all of the pin's loads.
proc buffer_clock_pin {pin_name cell} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set name "[string map {/ _} $pin_name]_buffer"
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell $cell -buffer_name $name -net_name "${name}_out" \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  return $name
}

# TIE CELLS
# Every flop without a reset has its RESET_B tied high, and repair_tie_fanout gives each load a tie
# cell of 7.3 um2. Once placed, neighbouring ties of one kind share a cell, up to the fanout limit.
proc merge_ties {bin_um max_fanout} {
  set block [ord::get_db_block]
  set bin [expr {round($bin_um * [$block getDbUnitsPerMicron])}]
  set bins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins [list $master [expr {$x / $bin}] [expr {$y / $bin}]] $inst
  }
  set removed 0
  dict for {key ties} $bins {
    set pin [expr {[lindex $key 0] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set keeper_net ""
    foreach tie $ties {
      set net [[$tie findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads [lsearch -all -inline -not [$net getITerms] [$tie findITerm $pin]]
      if {$keeper_net eq "" || $keeper_loads + [llength $loads] > $max_fanout} {
        set keeper_net $net
        set keeper_loads [llength $loads]
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keeper_net
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr keeper_loads [llength $loads]
      incr removed
    }
  }
  puts "ties: $removed tie cells merged into neighbours"
}

# PORT REGISTERS
# A register that a port feeds straight, or that drives a port straight, through no more than the port
# buffer, is fixed beside its pin for global placement, so that the pin's budget holds the short wire and
# the long one lies inside the cycle. The registers are released again for legalization.
proc port_register {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$direction eq "input" && [$iterm isInputSignal]} {
      if {[string match "sg13g2_buf_*" $master]} {
        return [port_register [[$inst findITerm X] getNet] $direction]
      }
      if {[string match "sg13g2_*df*" $master] && $pin eq "D" && [llength [$net getITerms]] == 2} {
        return $inst
      }
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      if {[string match "sg13g2_buf_*" $master]} {
        return [port_register [[$inst findITerm A] getNet] $direction]
      }
      if {[string match "sg13g2_*df*" $master] && $pin eq "Q"} {
        return $inst
      }
    }
  }
  return ""
}

proc fix_port_registers {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {4 * $dbu}]
  set fixed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set inst [port_register [$bterm getNet] [string tolower [$bterm getIoType]]]
    if {$inst eq "" || $inst in $fixed} {
      continue
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$core xMin]} {
      set x [expr {[$core xMin] + $inset}]
    } else {
      set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
  puts "port registers: [llength $fixed] fixed beside their pins"
  return $fixed
}

proc release_port_registers {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR CHAINS
# repair_timing can string dozens of rebuffer cells in series on a side path and then fail on it.
# Runs of four or more such buffers that drive one another are taken out again after a repair pass.
# Shorter runs stay, since those were seen to help.
proc remove_rebuffer_chains {} {
  set previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*rebuffer*" [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match "*rebuffer*" [[$iterm getInst] getName]]} {
        dict set previous [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set runs {}
  dict for {name before} $previous {
    set head $before
    while {[dict exists $previous $head]} {
      set head [dict get $previous $head]
    }
    dict lappend runs $head $name
  }
  set chained {}
  dict for {head members} $runs {
    if {[llength $members] + 1 >= 4} {
      lappend chained $head {*}$members
    }
  }
  puts "repair: [llength $chained] rebuffer cells in runs of four or more removed"
  # remove_buffers with no argument would strip every buffer.
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# STAGE TIMING
# Setup at the slow corner, hold at both, the worst slack of each path group, and the stage's figures.
proc report_stage_timing {stage} {
  set reports $::report_dir/$stage
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports.setup.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set figures [report_utilization $::macro_halo]
  foreach group {core_clk ref_clk {path delay} asynchronous} {
    set slack [group_slack $group]
    if {$slack ne ""} {
      puts [format "worst setup slack in %s: %.3f ns" $group $slack]
      dict set figures "wns_[string map {{ } _} $group]" $slack
    }
  }
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold %.3f ns" $stage $wns $tns $hold]
  dict set figures wns $wns
  dict set figures tns $tns
  dict set figures hold $hold
  return $figures
}

proc group_slack {group} {
  set paths [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}

# FIGURES
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Utilization as the project defines it: standard-cell area without fill and decap, over the core
# area that the macros and their halos leave free. The tool's figure counts macros over the whole core.
proc report_utilization {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      lappend blocked [list \
        [expr {max($cx0, [$box xMin] / double($dbu) - $halo)}] \
        [expr {max($cy0, [$box yMin] / double($dbu) - $halo)}] \
        [expr {min($cx1, [$box xMax] / double($dbu) + $halo)}] \
        [expr {min($cy1, [$box yMax] / double($dbu) + $halo)}]]
    } elseif {![string match "sg13g2_fill_*" [$master getName]] && ![string match "sg13g2_decap_*" [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free_area [expr {$core_area - [union_area $blocked]}]
  set util [expr {100.0 * $cell_area / $free_area}]
  set tool_util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "core %.2f x %.2f um, core area %.0f um2, free of macros and halos %.0f um2" \
    [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $core_area $free_area]
  puts [format "standard cells %d, area %.0f um2, utilization %.1f%% (tool, with macros over the core: %.1f%%)" \
    $cells $cell_area $util $tool_util]
  return [list cells $cells cell_area $cell_area util $util tool_util $tool_util]
}

proc write_metrics {stage figures} {
  set file [open $::report_dir/$stage.metrics w]
  dict for {key value} $figures {
    puts $file "$key $value"
  }
  close $file
}
