# MACROS
# Each macro is fixed, on the manufacturing grid, inside the core and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "ERROR macro $name is [$inst getPlacementStatus], not fixed"
      incr errors
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "ERROR macro $name at ($x, $y) is off the manufacturing grid"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR macro $name lies outside the core"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "ERROR macros $name and [$other getName] overlap"
        incr errors
      }
    }
  }
  puts "checked [llength $macros] macros, $errors errors"
  return $errors
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net reaches the grid: only the
# fixed instances (the macros) before legal placement, every instance after it.
proc check_supplies {nets {legal 1}} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "ERROR [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr errors
      }
    }
  }
  foreach net $nets {
    set mode [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$mode} message]} {
      puts "ERROR $net: $message"
      incr errors
    }
  }
  puts "checked supply pins and the grids of $nets, $errors errors"
  return $errors
}

# CONSTRAINTS
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints]} {
    puts "ERROR unconstrained endpoints"
    return 1
  }
  return 0
}
