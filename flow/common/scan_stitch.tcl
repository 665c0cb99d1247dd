set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Removes a net that nothing reads any more, with the cells that only drove it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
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
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input_net $inputs {
        remove_unloaded $input_net
      }
    }
  }
}

# FIRST PLACEMENT
# The chains follow the cells' places, so a quick placement comes first where none exists yet.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  utl::error FLW 20 "no scan flip-flops to stitch"
}
if {![[lindex $scan_flops 0] isPlaced]} {
  global_placement -density $::env(PLACE_DENSITY)
}

# FLIP-FLOPS BY CLOCK
foreach inst $scan_flops {
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 21 "clock of [$inst getName] does not trace to a port"
  }
  lassign [inst_center $inst] x y
  dict lappend flops_by_clock $clock [list $x $y $inst]
}
# A chain names one clock, or several joined by + in shift order (18:clk+aclk). Where a chain
# passes to the next clock it gets a lockup latch.
set chain_indexes {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clocks
  lappend chain_indexes $index
  dict set chain_clocks $index [split $clocks +]
  foreach clock [split $clocks +] {
    dict lappend chains_by_clock $clock $index
  }
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 22 "flip-flops on clock $clock have no chain"
  }
}

# LENGTHS
# Chain k in the order of SCAN_CHAINS gets floor((k+1)T/C) - floor(kT/C) of the T flip-flops. A clock
# with fewer chains is dealt first, and a shared clock fills what its chains have left, in proportion.
set total 0
dict for {clock items} $flops_by_clock {
  incr total [llength $items]
}
set count [llength $chain_indexes]
for {set k 0} {$k < $count} {incr k} {
  dict set room [lindex $chain_indexes $k] [expr {($k + 1) * $total / $count - $k * $total / $count}]
}
set clock_order [lsort -integer -index 0 [lmap {clock indexes} $chains_by_clock {list [llength $indexes] $clock}]]
foreach clock [lmap item $clock_order {lindex $item 1}] {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 23 "chains [join [dict get $chains_by_clock $clock] {, }] have no flip-flops on clock $clock"
  }
  set indexes [dict get $chains_by_clock $clock]
  set flops [llength [dict get $flops_by_clock $clock]]
  set space 0
  foreach index $indexes {
    incr space [expr {max(0, [dict get $room $index])}]
  }
  set given 0
  set cumulative 0
  foreach index $indexes {
    incr cumulative [expr {max(0, [dict get $room $index])}]
    set upto [expr {$space > 0 ? $cumulative * $flops / $space : ([lsearch $indexes $index] + 1) * $flops / [llength $indexes]}]
    dict set share $index $clock [expr {$upto - $given}]
    dict set room $index [expr {[dict get $room $index] - ($upto - $given)}]
    set given $upto
  }
}

# ORDER
# The flip-flops of a clock are cut by x into one run for each of its chains, west to east in the order
# of SCAN_CHAINS. Each run leaves from its end nearer the scan pins, snakes through 8 um strips of the
# lower half, and comes back through the upper half.
set strip [expr {round(8.0 * $dbu)}]
set core [$block getCoreArea]
set y_middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc snake {items strip reverse} {
  set ordered {}
  set strips {}
  foreach item $items {
    dict lappend strips [expr {[lindex $item 0] / $strip}] $item
  }
  set keys [lsort -integer [dict keys $strips]]
  if {$reverse} {
    set keys [lreverse $keys]
  }
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $strips $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }
  return $ordered
}

dict for {clock indexes} $chains_by_clock {
  set sorted [lsort -integer -index 0 [dict get $flops_by_clock $clock]]
  set first 0
  foreach index $indexes {
    set last [expr {$first + [dict get $share $index $clock] - 1}]
    dict set runs $index $clock [lrange $sorted $first $last]
    set first [expr {$last + 1}]
  }
}

dict for {index clocks} $chain_clocks {
  set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set segments {}
  foreach clock $clocks {
    set run [dict get $runs $index $clock]
    if {[llength $run] == 0} {
      utl::error FLW 25 "chain $index gets no flip-flops on clock $clock"
    }
    set run_x [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
    set outward [expr {$port_x > $run_x}]
    set lower {}
    set upper {}
    foreach item $run {
      if {[lindex $item 1] < $y_middle} {
        lappend lower $item
      } else {
        lappend upper $item
      }
    }
    lappend segments [concat [snake $lower $strip $outward] [snake $upper $strip [expr {!$outward}]]]
  }
  dict set chain_order $index $segments
}

# STITCH
# SDFH has only QN, so each flip-flop stores the complement of the one before it. A lockup latch
# stands in the map as a row of its own, with the inversion of the flip-flop after it.
set buffer_master [$db findMaster "BUFx4_ASAP7_75t_L"]

# With SCAN_OUT_GATED = 1, every scan_out port is ANDed with the scan enable, so that it stays at 0 in
# functional mode, as the RTL's tie does. The ports then carry no functional path to time, and their
# long wires to the scan pins do not toggle with the logic.
set gate_outputs [expr {[info exists ::env(SCAN_OUT_GATED)] && $::env(SCAN_OUT_GATED)}]

proc gate_output {net gated_net index x y} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster "AND2x2_ASAP7_75t_L"] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  [$gate findITerm Y] connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
set map_file "$::env(RESULTS_DIR)/scan_chains.tsv"
set map [open $map_file w]
puts $map "# scan chains of $::env(DESIGN_NAME), written by flow/common/scan_stitch.tcl"
puts $map "# inverted = 1: the flip-flop holds the complement of the bit that entered at scan_in"
puts $map "# scan_out gives the last flip-flop's bit complemented"
puts $map "chain\tposition\tinstance\tinverted"

foreach index [lsort -integer [dict keys $chain_order]] {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 24 "no ports scan_in\[$index\] and scan_out\[$index\]"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }

  # LOCKUP LATCHES
  # Where a chain passes to the next clock, a DLL latch on the launching flip-flop's clock net holds
  # its bit while that clock is high. The next flip-flop then sees a new bit only from the falling
  # edge, half a period after the launch, whatever the skew between the two trees.
  set position 0
  set flops 0
  set latches 0
  set segment_number 0
  foreach segment [dict get $chain_order $index] {
    if {$segment_number > 0} {
      set launch [lindex $last_item 2]
      regexp {_ASAP7_75t_(L|R|SL)$} [[$launch getMaster] getName] -> vt
      set latch_master [$db findMaster "DLLx1_ASAP7_75t_$vt"]
      if {$latch_master eq "NULL"} {
        utl::error FLW 26 "no lockup latch DLLx1_ASAP7_75t_$vt in the libraries"
      }
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$segment_number"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_chain_${index}_lockup_$segment_number"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[lrange $last_item 0 1]
      $latch setPlacementStatus PLACED
      puts $map "$index\t[incr position]\t[$latch getName]\t[expr {$flops % 2}]"
      incr latches
    }
    foreach item $segment {
      set inst [lindex $item 2]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
        $output connect $previous
      }
      puts $map "$index\t[incr position]\t[$inst getName]\t[expr {$flops % 2}]"
      incr flops
      set last_item $item
    }
    incr segment_number
  }

  # The RTL ties scan_out low. Its drivers go, and a buffer from the last QN drives the port.
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_port connect $out_net
  if {$gate_outputs} {
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    gate_output $previous $gated_net $index {*}[lrange $last_item 0 1]
    set previous $gated_net
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation {*}[lrange $last_item 0 1]
  $out_buffer setPlacementStatus PLACED
  set_dont_touch [$out_buffer getName]

  puts [format "scan chain %d: %s to %s, clock %s, %d flip-flops, %d lockup latches, output %s" $index \
    [$in_port getName] [$out_port getName] [join [dict get $chain_clocks $index] " then "] $flops $latches \
    [expr {$flops % 2 ? "inverted" : "true"}]]
}
close $map
puts "scan chain map: $map_file"

# SCAN OUTPUTS OF HARDENED BLOCKS
# The port keeps its net, which shares its name, and the block's pin moves to a new one. Moved to a
# new net, the port left the old one named after it, and a reader of the netlist joined the two.
if {$gate_outputs} {
  foreach out_port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$out_port getName] -> index] || [dict exists $chain_order $index]} {
      continue
    }
    set source_net [$out_port getNet]
    set driver NULL
    if {$source_net ne "NULL"} {
      foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 27 "[$out_port getName] has no driver"
    }
    set box [$driver getBBox]
    set block_net [odb::dbNet_create $block "scan_out_block_$index"]
    $driver disconnect
    $driver connect $block_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    gate_output $block_net $gated_net $index [$box xMin] [$box yMin]

    # Under case analysis the gate's output is constant, and port buffering passes it by.
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $gated_net
    [$out_buffer findITerm Y] connect $source_net
    $out_buffer setLocation [$box xMin] [$box yMin]
    $out_buffer setPlacementStatus PLACED
    set_dont_touch [$out_buffer getName]
  }
}

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable_tree.tcl]
