sta::set_thread_count 4

# The tool's report channel carries puts too, so a capture still open would swallow the verdict.
set capturing 0
proc fail {message} {
  if {$::capturing} {
    sta::redirect_string_end
  }
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env(ECF_$name)] && $::env(ECF_$name) ne ""} {
    return $::env(ECF_$name)
  }
  if {$default eq ""} {
    fail "ECF_$name is not set"
  }
  return $default
}

proc input_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

# CHECKED STEPS
# Every message that a step prints must match one of its listed patterns, or the run fails on it. A
# listed kind of message is noted once.
set noted {}
proc checked {label allowed body} {
  sta::redirect_string_begin
  set ::capturing 1
  set failed [catch {uplevel 1 $body} result]
  set ::capturing 0
  set text [sta::redirect_string_end]
  set counts {}
  set unknown {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set reason ""
    dict for {pattern why} $allowed {
      if {[regexp $pattern $line]} {
        set reason $why
        break
      }
    }
    if {$reason eq ""} {
      lappend unknown $line
    } else {
      dict incr counts $reason
    }
  }
  dict for {reason count} $counts {
    if {![dict exists $::noted $reason]} {
      puts "note: $label: $count messages, $reason"
      dict set ::noted $reason 1
    }
  }
  foreach line [lrange $unknown 0 9] {
    puts "$label: $line"
  }
  if {[llength $unknown]} {
    fail "$label: [llength $unknown] unexpected messages"
  }
  if {$failed} {
    fail "$label: $result"
  }
  return $result
}

# CORNERS
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner [setting CORNER]
switch $corner {
  slow {
    set cell_suffix slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_suffix fast_1p32V_m40C
    set sram_suffix fast_1p32V_m55C
  }
  default {
    fail "ECF_CORNER is $corner, not slow or fast"
  }
}
# Sign-off names each extraction after the kit's corner, which is the cell library's suffix.
set spef_name $cell_suffix.spef

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set band_copies {u_band0 u_band1 u_band2 u_band3}

# VIEWS
# A level is ecf_band, ecf_top (with the bands as their abstract) or flat.
proc read_views {level} {
  set libraries [list $::kit_lib/sg13g2_stdcell_$::cell_suffix.lib]
  foreach master $::sram_masters {
    lappend libraries build/kit/${master}_$::sram_suffix.lib
  }
  if {$level ne "ecf_band"} {
    lappend libraries views/ecf_pll/ecf_pll_$::corner.lib
  }
  if {$level eq "ecf_top"} {
    lappend libraries build/ecf_band/abstract/ecf_band_$::corner.lib
  }
  define_corners $::corner
  foreach library $libraries {
    checked "read_liberty [file tail $library]" {} {read_liberty [input_file $library]}
  }
}

proc read_netlists {level} {
  set parts [expr {$level eq "flat" ? {ecf_band ecf_top} : [list $level]}]
  foreach part $parts {
    set netlist [setting [string toupper [string range $part 4 end]]_NETLIST build/signoff/$part/layout/final.v]
    checked "read_verilog $part" {} {read_verilog [input_file $netlist]}
    puts "netlist $part $netlist"
  }
  set top [expr {$level eq "ecf_band" ? "ecf_band" : "ecf_top"}]
  checked "link_design $top" {} {link_design $top}
}

# PARASITICS
# The reader takes the divider from each file. Sign-off writes '|' where names hold a slash, and files with
# either divider read cleanly against these netlists. The session's divider stays '/', because setting it to
# '|', as a database session does, loses every name that holds a slash.
proc read_parasitic_file {part path instance} {
  if {$instance eq ""} {
    checked "read_spef $part" {} {read_spef [input_file $path]}
  } else {
    checked "read_spef $instance" {} {read_spef -path $instance [input_file $path]}
  }
  puts "parasitics [expr {$instance eq "" ? $part : $instance}] $path"
}

# With ECF_PARASITICS=none the run is a development run without wire parasitics, and says so.
proc read_parasitics {level} {
  set kind [setting PARASITICS extracted]
  if {$kind eq "none"} {
    puts "note: development run with no parasitics, so no figure below is a sign-off figure"
    return
  }
  if {$kind ne "extracted"} {
    fail "ECF_PARASITICS is $kind, not extracted or none"
  }
  set band_spef [setting BAND_SPEF build/signoff/ecf_band/parasitics/$::spef_name]
  set top_spef [setting TOP_SPEF build/signoff/ecf_top/parasitics/$::spef_name]
  switch $level {
    ecf_band {
      read_parasitic_file ecf_band $band_spef ""
    }
    ecf_top {
      read_parasitic_file ecf_top $top_spef ""
    }
    flat {
      read_parasitic_file ecf_top $top_spef ""
      foreach instance $::band_copies {
        read_parasitic_file ecf_band $band_spef $instance
      }
    }
  }

  # Every driver must be annotated, except an output that drives no net, such as a clock tree's dummy load.
  sta::redirect_string_begin
  set ::capturing 1
  set failed [catch {report_parasitic_annotation -report_unannotated} result]
  set ::capturing 0
  set annotation [sta::redirect_string_end]
  if {$failed} {
    fail "report_parasitic_annotation: $result"
  }
  set counts {}
  set group ""
  set missing {}
  set floating 0
  foreach line [split [string trimright $annotation] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count group]} {
      dict set counts $group $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && [dict exists $counts $group]} {
      if {$group eq "unannotated" && [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
        incr floating
      } else {
        lappend missing $name
      }
    } else {
      fail "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  if {[dict size $counts] != 2 || [tcl::mathop::+ {*}[dict values $counts]] != $floating + [llength $missing]} {
    fail "report_parasitic_annotation: driver counts $counts do not match its list"
  }
  if {[llength $missing]} {
    fail "parasitics: [llength $missing] drivers not annotated, the first [lrange $missing 0 4]"
  }
  puts "parasitics: every driver of a net annotated, $floating outputs drive no net"
}

# SIGN-OFF CONFIGURATION
# The entries of one array of tables, with the included file first. Only one-line values are read, and a
# line that is not understood stops the run.
proc toml_entries {path table} {
  set entries {}
  set entry ""
  set inside 0
  set file [open [input_file $path]]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    set line [string trim [regsub {\s+#.*$|^#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^include = "([^"]+)"$} $line -> included]} {
      lappend entries {*}[toml_entries $included $table]
      continue
    }
    if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> name]} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$name eq $table}]
      set entry {}
      continue
    }
    if {!$inside} {
      continue
    }
    if {![regexp {^(\w+) = (.+)$} $line -> key value]} {
      fail "$path: unparsed line '$line'"
    }
    if {[regexp {^\[(.*)\]$} $value -> items]} {
      set value {}
      foreach item [split $items ,] {
        lappend value [string trim [string trim $item] {"}]
      }
    } elseif {[regexp {^"([^"]*)"$} $value -> text]} {
      set value [list $text]
    } elseif {![string is double -strict $value]} {
      fail "$path: unparsed value in '$line'"
    }
    dict set entry $key $value
  }
  if {$inside} {
    lappend entries $entry
  }
  return $entries
}

# The value of key in the first entry that matches the name and the mode and holds the key.
proc bound {entries keys name key} {
  foreach entry $entries {
    foreach known [dict keys $entry] {
      if {$known ni $keys} {
        fail "sign-off configuration: key $known is not handled here"
      }
    }
  }
  foreach entry $entries {
    if {[dict exists $entry modes] && $::mode ni [dict get $entry modes]} {
      continue
    }
    if {![dict exists $entry name]} {
      fail "sign-off configuration: an entry has no name"
    }
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $name] && [dict exists $entry $key]} {
        return [dict get $entry $key]
      }
    }
  }
  return ""
}

# CONSTRAINTS
# Known messages of the SDC in a flat netlist, and of the timer where two asynchronous clocks meet.
set sdc_messages {
  {^Warning 1551: .* 'u_band\d/(cfg_rst_n|ref_rst_n)' is not a valid endpoint\.$}
  {the bound on the bands' reset pins names hierarchical pins, which are no endpoints in a flat netlist}
  {^Warning 1554: .* 'u_pll/LOCK' is not a valid start point\.$}
  {LOCK has no arc, and the SDC's bound still starts there}
}
set timing_messages {
  {^Warning 1010: No common period was found between clocks (ref_clk and core_clk|core_clk and ref_clk)\.$}
  {core_clk and ref_clk are asynchronous in func, and the SDC bounds every crossing by set_max_delay}
}

# As in sign-off: the tree is built, every clock is propagated, and timing is on-chip variation with
# recovery, removal and clock gating checks.
proc read_constraints {level mode} {
  set sdc [input_file [setting SDC sdc/[expr {$level eq "ecf_band" ? "ecf_band" : "ecf_top"}]_$mode.sdc]]
  source [input_file /opt/signoff/sdc.tcl]
  set ::clock_tree_built 1
  checked "constraints $sdc" $::sdc_messages {uplevel #0 [list source $sdc]}
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "constraints $sdc"
}

# CLOCK ARRIVALS
# {clock {pin seconds}} of every register clock pin, from the helper that the SDC's port budgets use, so
# that a mean here is the mean that at_mean_arrival ranks against.
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set found $clock [get_full_name $pin] [dict get $corners $::corner]
    }
  }
  return $found
}
