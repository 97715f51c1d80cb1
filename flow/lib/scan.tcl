set scan_flop sg13g2_sdfrbp_1
set scan_lockup sg13g2_dllrq_1
set scan_sources {sg13g2_dfrbpq_1 sg13g2_dfrbp_1}

proc db_block {} {
  return [ord::get_db_block]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_net {name} {
  set bterm [[db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS
# OpenROAD's scan_replace picks sg13g2_sdfrbpq_1, and a master swap needs equal pins, so every
# flop is rebuilt as the scan flop under its own name with its nets moved across.
proc replace_scan_flops {scan_enable} {
  set block [db_block]
  set master [[ord::get_db] findMaster $::scan_flop]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_sources} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: $count flops replaced by $::scan_flop"
  return $count
}

# Scan outputs are tied low in the RTL. Each port gets a net of its own, undriven until stitching.
proc free_scan_outputs {ports} {
  set block [db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      error "scan output $port is driven by [[$driver getInst] getName], not by a tie cell"
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    } elseif {[$net getName] eq $port} {
      $net rename ${port}_tie
    }
    $bterm connect [odb::dbNet_create $block $port]
  }
}

# CHAIN ORDER
proc inst_xy {inst} {
  return [$inst getLocation]
}

# West to east in columns, alternating in y, so that neighbours in the chain sit close.
proc snake {insts column_width direction} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    set column [expr {int($x / $column_width)}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Out east along the upper half and back west along the lower half, so that a chain starts and
# ends at the west edge.
proc loop_order {insts column_width} {
  set by_y [lsort -command compare_y $insts]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  return [concat [snake $upper $column_width east] [snake $lower $column_width west]]
}

proc compare_y {a b} {
  set ya [lindex [inst_xy $a] 1]
  set yb [lindex [inst_xy $b] 1]
  return [expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}]
}

# A chain or a domain's segment must not end on a synchronizer's first stage, which would then drive a
# lockup latch or a pin: the last other flop takes its place.
proc fix_chain_end {chain first_stage_pattern} {
  if {[llength $chain] == 0} {
    return $chain
  }
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $first_stage_pattern [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan: every flop of a chain is a synchronizer first stage"
  }
  if {$i != $last} {
    set flop [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $flop
  }
  return $chain
}

proc scan_flops_of {sta_cells} {
  set insts {}
  foreach cell $sta_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $::scan_flop} {
      lappend insts $inst
    }
  }
  return $insts
}

# STITCHING
proc connect_scan_input {element net} {
  set pin [expr {[[$element getMaster] getName] eq $::scan_lockup ? "D" : "SCD"}]
  set iterm [$element findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc port_xy {port} {
  set box [[[db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A scan input had no load when the ports were buffered, so its chain gets a port buffer here.
proc scan_input_net {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return [output_net $inst X]
    }
  }
  set buffer [new_cell sg13g2_buf_2 ${port}_buffer {*}[port_xy $port]]
  [$buffer findITerm A] connect $net
  return [output_net $buffer X]
}

proc drive_scan_output {port net} {
  set port_net [port_net $port]
  set driver [net_driver $port_net]
  if {$driver ne "NULL"} {
    set buffer [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
      error "scan output $port is driven by [$buffer getName]"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $input connect $net
    return
  }
  set buffer [new_cell sg13g2_buf_2 ${port}_buffer {*}[port_xy $port]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# The ring domain's flops are clocked apart from the core domain's. Where a chain passes from one to
# the other, a latch that is open while the launching clock is low holds the data for half a cycle.
proc lockup_latch {name flop} {
  lassign [inst_xy $flop] x y
  set latch [new_cell $::scan_lockup $name $x $y]
  set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
  set reset_net [odb::dbNet_create [db_block] ${name}_reset_n]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  return $latch
}

# Chains the flops from the net given, with a lockup latch wherever the domain changes, and returns
# the net of the last output.
set scan_lockups 0
proc stitch_chain {flops domains net} {
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $flop]} {
      set latch [lockup_latch scan_lockup$::scan_lockups $previous]
      incr ::scan_lockups
      connect_scan_input $latch $net
      set net [output_net $latch Q]
    }
    connect_scan_input $flop $net
    set net [output_net $flop Q]
    set previous $flop
  }
  return $net
}

proc domains_of {ring_clock core_clock} {
  set domains {}
  foreach inst [scan_flops_of [all_registers -clock $core_clock -cells -edge_triggered]] {
    dict set domains $inst core
  }
  foreach inst [scan_flops_of [all_registers -clock $ring_clock -cells -edge_triggered]] {
    if {![dict exists $domains $inst]} {
      dict set domains $inst ring
    }
  }
  set flops 0
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop} {
      incr flops
    }
  }
  if {[dict size $domains] != $flops} {
    error "scan: [expr {$flops - [dict size $domains]}] scan flops on neither clock"
  }
  return $domains
}

proc flops_in {domains domain} {
  set flops {}
  dict for {inst name} $domains {
    if {$name eq $domain} {
      lappend flops $inst
    }
  }
  return $flops
}

# BAND CHAINS
# Chain 0 takes the ring domain's flops and then core flops of the north half, chain 1 the rest of the
# core flops, with the counts split so that both chains are equally long.
proc stitch_band_scan {ring_clock core_clock first_stage_pattern} {
  set domains [domains_of $ring_clock $core_clock]
  set ring [flops_in $domains ring]
  set core [lsort -command compare_y [flops_in $domains core]]
  set north_count [expr {([llength $core] - [llength $ring]) / 2}]
  set south [lrange $core 0 end-$north_count]
  set north [lrange $core end-[expr {$north_count - 1}] end]

  set column_width [expr {50 * [[db_block] getDbUnitsPerMicron]}]
  set chain0 [concat [fix_chain_end [loop_order $ring $column_width] $first_stage_pattern] \
    [fix_chain_end [loop_order $north $column_width] $first_stage_pattern]]
  set chain1 [fix_chain_end [loop_order $south $column_width] $first_stage_pattern]

  set lengths {}
  foreach index {0 1} chain [list $chain0 $chain1] {
    set net [stitch_chain $chain $domains [scan_input_net "scan_in\[$index\]"]]
    drive_scan_output "scan_out\[$index\]" $net
    lappend lengths chain$index [llength $chain]
  }
  puts "scan: chain 0 has [llength $ring] ring flops and [llength $north] core flops, chain 1 [llength $south] core flops"
  puts "scan: $::scan_lockups lockup latches"
  return $lengths
}

# TOP CHAINS
# Chip chain 2k + j is a top segment followed by chain j of the band k/2 up from the south. Band
# chain 0 starts in the band's ring domain, so its segment ends with ring flops; chain 1 starts in
# the core domain. Segments are cut by height and sized so that all eight chains are equally long.
proc band_pin_net {band pin} {
  set iterm [$band findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    $iterm disconnect
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  return $iterm
}

proc stitch_top_scan {ring_clock core_clock first_stage_pattern} {
  set block [db_block]
  set domains [domains_of $ring_clock $core_clock]
  set ring [lsort -command compare_y [flops_in $domains ring]]
  set core [lsort -command compare_y [flops_in $domains core]]
  set ring_share [expr {[llength $ring] / 4}]
  set core_long [expr {([llength $core] + [llength $ring]) / 8}]
  set core_short [expr {max(0, $core_long - $ring_share)}]

  set column_width [expr {50 * [$block getDbUnitsPerMicron]}]
  set lengths {}
  foreach position {0 1 2 3} band_name {u_band3 u_band2 u_band1 u_band0} {
    set band [$block findInst $band_name]
    set band_index [string index $band_name end]
    set last [expr {$position == 3}]
    set ring_part [expr {$last ? $ring : [lrange $ring 0 [expr {$ring_share - 1}]]}]
    set ring [lrange $ring [llength $ring_part] end]
    foreach j {0 1} {
      set count [expr {$j == 0 ? $core_short : $core_long}]
      set core_part [expr {$last && $j == 1 ? $core : [lrange $core 0 [expr {$count - 1}]]}]
      set core [lrange $core [llength $core_part] end]
      set segment [fix_chain_end [loop_order $core_part $column_width] $first_stage_pattern]
      if {$j == 0} {
        set segment [concat $segment [fix_chain_end [loop_order $ring_part $column_width] $first_stage_pattern]]
      }
      set chain [expr {2 * $band_index + $j}]
      set net [stitch_chain $segment $domains [scan_input_net "scan_in\[$chain\]"]]
      [band_pin_net $band "scan_in\[$j\]"] connect $net
      drive_scan_output "scan_out\[$chain\]" [output_net $band "scan_out\[$j\]"]
      lappend lengths segment$chain [llength $segment]
    }
  }
  puts "scan: top segments [lsort -stride 2 -index 0 $lengths]"
  puts "scan: $::scan_lockups lockup latches"
  return $lengths
}
