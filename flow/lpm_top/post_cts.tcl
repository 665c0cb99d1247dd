# The flow sources this file inside a procedure, so what the hooks and the procedures below share is global.
global slice_clock_pins block db dbu

# SLICE CLOCK TRUNK
# Each row of slices has an H-tree of its own along the channel below its clock pins: the strip's top
# rows for the south row, the row channel for the north row. A row root in the channel between columns
# 1 and 2 drives two branch buffers halfway between the pins of columns 0 and 1 and of columns 2 and 3,
# each of these two column buffers under the pins, and each column buffer one buffer beside its slice's
# clock pin. The root stands in the same column channel halfway between the two row roots. Every slice
# pin is five buffers from the root over the same length of trunk.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set clock_net [$block findNet clk]

proc place_new {name master x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {driver net_name loads} {
  global block
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

set slices {}
foreach name $slice_clock_pins {
  set inst [$block findInst $name]
  regexp {^u_slice(\d+)$} $name -> index
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set row [expr {$index % 2 ? "south" : "north"}]
  dict set slices $row [expr {$index / 2}] [list $inst [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set channel_x [expr {([lindex [dict get $slices south 1] 4] + [lindex [dict get $slices south 2] 3]) / 2.0}]
set row_roots {}
set row_ys {}
foreach row {south north} {
  set row_y [expr {[lindex [dict get $slices $row 0] 2] - 5.0}]
  lappend row_ys $row_y
  set pins_x [lmap c {0 1 2 3} {lindex [dict get $slices $row $c] 1}]
  set row_root [place_new clkbuf_trunk_${row} BUFx24_ASAP7_75t_L $channel_x $row_y]
  lappend row_roots [$row_root findITerm A]
  set branch_loads {}
  foreach half {0 1} {
    set columns [list [expr {2 * $half}] [expr {2 * $half + 1}]]
    set x [expr {([lindex $pins_x [lindex $columns 0]] + [lindex $pins_x [lindex $columns 1]]) / 2.0}]
    set branch [place_new clkbuf_trunk_${row}_branch$half BUFx24_ASAP7_75t_L $x $row_y]
    lappend branch_loads [$branch findITerm A]
    set column_loads {}
    foreach c $columns {
      lassign [dict get $slices $row $c] slice pin_x slice_y
      set column [place_new clkbuf_trunk_${row}_column$c BUFx16f_ASAP7_75t_L $pin_x $row_y]
      lappend column_loads [$column findITerm A]
      set buffer [place_new clkbuf_trunk_pin[string range [$slice getName] 7 end] BUFx12f_ASAP7_75t_L \
        $pin_x [expr {$slice_y - 2.5}]]
      drive $buffer clknet_trunk_[$slice getName] [list [$slice findITerm clk]]
      drive $column clknet_trunk_${row}_column$c [list [$buffer findITerm A]]
    }
    drive $branch clknet_trunk_${row}_branch$half $column_loads
  }
  drive $row_root clknet_trunk_${row} $branch_loads
}
set trunk_y [expr {([lindex $row_ys 0] + [lindex $row_ys 1]) / 2.0}]
set root [place_new clkbuf_trunk_root BUFx24_ASAP7_75t_L $channel_x $trunk_y]
drive $root clknet_trunk_root $row_roots
[$root findITerm A] connect $clock_net
detailed_placement
utl::info FLW 953 [format "slice clock trunk: root at %.1f, %.1f um, rows at y %.1f and %.1f um" \
  $channel_x $trunk_y {*}$row_ys]

# REGISTER TREE AGAINST THE SLICES
# The slices' own insertion delay to their key capture and result launch registers (from their views,
# by the slew at the clock pin) is the latency of their clock pins. Buffers go in front of the root of
# the top's register tree, or of the trunk if the register tree is the later, until the top's result
# registers arrive within one buffer of the slices' port registers on average.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc read_port_latency {file} {
  set table {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^port_latency\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> transition min mean max]} {
      lappend table [list $transition $mean]
    }
  }
  close $handle
  if {[llength $table] < 2} {
    utl::error FLW 954 "no port latency table in $file"
  }
  return $table
}

proc table_latency {table slew} {
  for {set i 0} {$i < [llength $table] - 2 && $slew > [lindex $table [expr {$i + 1}] 0]} {incr i} {}
  lassign [lindex $table $i] t0 l0
  lassign [lindex $table [expr {$i + 1}]] t1 l1
  return [expr {$l0 + ($l1 - $l0) * ($slew - $t0) / ($t1 - $t0)}]
}

proc slice_port_mean {table} {
  global slice_clock_pins
  set sum 0.0
  foreach name $slice_clock_pins {
    set pin [get_pins $name/clk]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [table_latency $table [get_property $pin slew_max_rise]]}]
  }
  return [expr {$sum / [llength $slice_clock_pins]}]
}

proc pins_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 955 "no clock arrivals at the result registers"
  }
  return [expr {$sum / $count}]
}

set latency_table [read_port_latency $::env(SLICE_PORT_LATENCY)]
set result_pins [get_pins -of_objects [get_cells -filter "is_sequential" u_result_regs*] -filter "is_clock"]
set step_cell BUFx4_ASAP7_75t_L
set gap [expr {[pins_mean $result_pins] - [slice_port_mean $latency_table]}]
set delay_tree [expr {$gap < 0}]
set step_delay 20.0
set steps {}
while {[llength $steps] < 30 && abs($gap) > $step_delay / 2.0 && ($gap < 0) == $delay_tree} {
  if {$delay_tree} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$root getName]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  } else {
    set loads [get_pins [$root getName]/A]
  }
  set location [list [expr {[lindex [$root getLocation] 0] / double($dbu)}] [expr {[lindex $row_ys 0] - 1.0}]]
  lappend steps [get_full_name [insert_buffer -buffer_cell $step_cell -load_pins $loads -location $location \
    -buffer_name clk_delay -net_name clk_delay_net]]
  estimate_parasitics -placement
  set new_gap [expr {[pins_mean $result_pins] - [slice_port_mean $latency_table]}]
  set step_delay [expr {max(5.0, abs($new_gap - $gap))}]
  set gap $new_gap
}
if {[llength $steps] > 0} {
  set_dont_touch [get_cells $steps]
}
utl::info FLW 956 [format "register tree against the slices: %d delay buffers, result registers at %.1f ps, slices' port registers at %.1f ps" \
  [llength $steps] [pins_mean $result_pins] [slice_port_mean $latency_table]]
detailed_placement

# ACLK AGAINST CLK
# The clk tree ends late because the slices' own insertion delay sets it, and the aclk tree, built on
# its own, ends far earlier. A chain of buffers at the aclk port brings the mean arrival at the aclk
# registers to that of the clk registers that exchange data with them, so that neither the crossing's
# setup nor its hold pays for the difference.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 940 "no clock arrivals to balance"
  }
  return [expr {$sum / $count}]
}

array set clk_register {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  set clk_register([get_full_name $cell]) 1
}
set near [concat \
  [get_fanout -from [all_registers -clock aclk -output_pins] -endpoints_only -only_cells] \
  [get_fanin -to [all_registers -clock aclk -data_pins] -startpoints_only -only_cells]]
set partners {}
foreach cell $near {
  set name [get_full_name $cell]
  if {[info exists clk_register($name)] && ![regexp {^u_slice} $name]} {
    lappend partners $name
  }
}
set partners [lsort -unique $partners]
set clk_pins [get_pins -of_objects [get_cells $partners] -filter "is_clock"]
set aclk_pins [all_registers -clock aclk -edge_triggered -clock_pins]

set port [get_ports aclk]
set port_x 1.0
set port_y 20.0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] eq "aclk"} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    set port_x [expr {[$box xMax] / double($dbu) + 1.0}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

set target [mean_arrival $clk_pins]
set chain {}
for {set step 0} {$step < 40} {incr step} {
  set now [mean_arrival $aclk_pins]
  if {$now >= $target - 12.0} {
    break
  }
  set root_net [get_nets -of_objects $port]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $root_net -location [list $port_x $port_y] \
    -buffer_name aclk_delay -net_name aclk_delay_net]
  lappend chain [get_full_name $buffer]
  estimate_parasitics -placement
}
set_dont_touch [get_cells $chain]
utl::info FLW 941 [format "aclk: %d delay buffers, mean arrival %.1f ps against %.1f ps at %d clk registers" \
  [llength $chain] [mean_arrival $aclk_pins] $target [llength $partners]]
detailed_placement

source [file join [file dirname [info script]] .. common post_cts.tcl]
