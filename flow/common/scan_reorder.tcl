set block [ord::get_db_block]
set map_file "$::env(RESULTS_DIR)/scan_chains.tsv"
if {![file readable $map_file]} {
  utl::error FLW 60 "no scan chain map $map_file to order again"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest neighbour from a point through a list of {x y item}.
proc nearest_walk {start items} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance [distance $here [lindex $items 0]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set gap [distance $here [lindex $items $index]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lrange $item 0 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Removes a net that nothing reads any more, with the cells that only drove it.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set loaded 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$loaded && ![$inst isFixed]} {
      odb::dbInst_destroy $inst
      foreach input_net $inputs {
        remove_unloaded $input_net
      }
    }
  }
}

# MAP
set header {}
set rows {}
set file [open $map_file]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[string index $line 0] eq "#" || [string match "chain\t*" $line]} {
    lappend header $line
    continue
  }
  lassign [split $line "\t"] chain position name inverted
  lappend rows [list $chain $position $name $inverted]
}
close $file

# SEGMENTS
# A chain runs on one clock between its lockup latches, and only the flip-flops of each run are ordered again.
set segments {}
set current {}
set current_chain ""
foreach row $rows {
  lassign $row chain position name
  if {$chain ne $current_chain || [string match scan_lockup_* $name]} {
    if {[llength $current] > 0} {
      lappend segments $current
    }
    set current {}
    set current_chain $chain
  }
  if {![string match scan_lockup_* $name]} {
    lappend current $row
  }
}
if {[llength $current] > 0} {
  lappend segments $current
}

# ORDER
# By clock leaf, and then by place within each leaf, so that a flip-flop's scan neighbour hangs on the same
# leaf buffer wherever it can.
set new_names {}
set leaf_changes 0
set before 0
set after 0
foreach segment $segments {
  set insts {}
  foreach row $segment {
    set inst [$block findInst [lindex $row 2]]
    if {$inst eq "NULL"} {
      utl::error FLW 61 "scan flip-flop [lindex $row 2] of the map is not in the design"
    }
    lappend insts $inst
  }
  set first [lindex $insts 0]
  set entry_net [[$first findITerm SI] getNet]
  if {$entry_net eq "NULL"} {
    utl::error FLW 62 "[$first getName] has no scan input"
  }
  set entry [inst_center $first]
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set entry [inst_center [$iterm getInst]]
    }
  }

  set leaves [dict create]
  foreach inst $insts {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [concat [inst_center $inst] [list $inst]]
  }
  set centres {}
  dict for {leaf items} $leaves {
    set x 0
    set y 0
    foreach item $items {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    lappend centres [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}] $leaf]
  }
  # The leaves go out along the half nearer the entry and come back along the other, so that the run ends
  # near the element after it, which stands by the scan pins.
  set ys [lsort -integer [lmap centre $centres {lindex $centre 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set entry_low [expr {[lindex $entry 1] < $middle}]
  set near {}
  set far {}
  foreach centre $centres {
    set gap [expr {abs([lindex $centre 0] - [lindex $entry 0])}]
    set low [expr {[lindex $centre 1] < $middle}]
    if {$low == $entry_low} {
      lappend near [concat $gap $centre]
    } else {
      lappend far [concat $gap $centre]
    }
  }
  set walk_order [concat [lsort -integer -index 0 $near] [lsort -integer -decreasing -index 0 $far]]
  set ordered {}
  set here $entry
  foreach centre [lmap item $walk_order {lrange $item 1 end}] {
    set walk [nearest_walk $here [dict get $leaves [lindex $centre 2]]]
    lappend ordered {*}[lmap item $walk {lindex $item 2}]
    set here [lrange [lindex $walk end] 0 1]
  }

  # The element after the run keeps its place in the chain: a lockup latch, or the scan output's gate or buffer.
  # Placement's repair may have buffered the link, so the search passes through buffers.
  set last [lindex $insts end]
  set exits {}
  set nets [list [[$last findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^scan_(lockup|out_gate|out_buffer)_} [$inst getName]]} {
          lappend exits $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![regexp {^scan_} [$inst getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $exits] != 1} {
    utl::error FLW 63 "the run ending at [$last getName] has [llength $exits] scan exits, not one"
  }

  for {set index 1} {$index < [llength $insts]} {incr index} {
    set from [lindex $insts [expr {$index - 1}]]
    set to [lindex $insts $index]
    incr before [distance [inst_center $from] [inst_center $to]]
  }

  set previous $entry_net
  set previous_leaf ""
  set replaced {}
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      lappend replaced [$old getName]
    }
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    lappend new_names [$inst getName]
  }
  # The scan output's buffer is kept from repair, and is let go for the reconnection alone.
  set exit [lindex $exits 0]
  set exit_inst [$exit getInst]
  set kept [$exit_inst isDoNotTouch]
  $exit_inst setDoNotTouch 0
  set old [$exit getNet]
  $exit disconnect
  $exit connect $previous
  $exit_inst setDoNotTouch $kept
  lappend replaced [$old getName]
  foreach name [lsort -unique $replaced] {
    remove_unloaded [$block findNet $name]
  }
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set from [lindex $ordered [expr {$index - 1}]]
    set to [lindex $ordered $index]
    incr after [distance [inst_center $from] [inst_center $to]]
  }
}

# MAP AGAIN
set out [open $map_file w]
puts $out [join $header "\n"]
set next 0
foreach row $rows {
  lassign $row chain position name inverted
  if {![string match scan_lockup_* $name]} {
    set name [lindex $new_names $next]
    incr next
  }
  puts $out [join [list $chain $position $name $inverted] "\t"]
}
close $out
set dbu [$block getDefUnits]
utl::info FLW 64 [format "scan chains ordered by clock leaf: %d runs, %d leaf changes, links %.0f um before, %.0f um after" \
  [llength $segments] $leaf_changes [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
