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
