# The tree builder can give a small tree's root 32 loads, past the kit's fanout limit of 8, which binds
# clock nets too. Such a net's loads are split by position into groups of eight, each behind a buffer at
# the group's centre.
proc split_clock_fanout {max_fanout buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $max_fanout} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
    set sorted [lsort -integer -index 0 $loads]
    set chunks {}
    for {set start 0} {$start < [llength $sorted]} {incr start $per_column} {
      set column [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $max_fanout} {
        lappend chunks [lrange $column $first [expr {$first + $max_fanout - 1}]]
      }
    }
    foreach chunk $chunks {
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name "clock_split_$added"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      foreach load $chunk {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      incr added
    }
  }
  puts "clock fanout: $added buffers added"
  return $added
}
