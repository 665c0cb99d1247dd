# The flow sources this file inside a procedure, so what the procedures below share is global.
global block db dbu row_height site_width buffer_master

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SLICE RESET PINS
# The slices' reset comes from the core reset register, and their pins are budgeted at 650 ps after
# the clock. The pins are the far ends of the die, so they get a tree of their own, rooted at the
# centre of the south edge beside the strip.
set port [$block findBTerm rst_n]
lassign [centre [$port getBBox]] port_x port_y
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice\d+$} [$inst getName]]} {
    set iterm [$inst findITerm rst_n]
    lassign [centre [$iterm getBBox]] x y
    lappend pins [list $x $y $iterm]
  }
}
if {[llength $pins] != 8} {
  utl::error FLW 930 "expected 8 slice reset pins, found [llength $pins]"
}
set reset_net [[lindex $pins 0 2] getNet]
foreach item $pins {
  if {[[lindex $item 2] getNet] ne $reset_net} {
    utl::error FLW 934 "the slices' reset pins are not on one net"
  }
}

# The register keeps its other loads, the top's own reset registers, and the root of the tree is
# one more load.
foreach item $pins {
  [lindex $item 2] disconnect
}

# TREE
# The root stands at the port. It drives four trunks, two at the strip's top edge for the south row and
# two in the channel between the rows for the north row, and each trunk drives a branch between the
# two west or the two east slices of its row. At SS a buffer's delay follows its load closely, so each
# trunk carries one branch only and every cell is the strongest buffer.
set buffer_master [$db findMaster BUFx24_ASAP7_75t_L]
proc snap_point {x y} {
  global site_width row_height block
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
}

proc add_buffer {name x y input_net} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[snap_point $x $y]
  $inst setPlacementStatus PLACED
  return $net
}

set north_y [tcl::mathfunc::max {*}[lmap item $pins {lindex $item 1}]]
set south_y [tcl::mathfunc::min {*}[lmap item $pins {lindex $item 1}]]
set north_pins [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $pins $north_y]]
set south_pins [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $pins $south_y]]
if {[llength $north_pins] != 4 || [llength $south_pins] != 4} {
  utl::error FLW 931 "slice reset pins are not in two rows of four"
}

set gap [expr {round(5.0 * $dbu)}]
set root_net [add_buffer reset_tree_root $port_x [expr {$port_y + round(2.0 * $dbu)}] $reset_net]
set tree_nets [list $root_net]
set tree_cells [list reset_tree_root]
foreach row {south north} row_pins [list $south_pins $north_pins] y [list [expr {$south_y - $gap}] [expr {$north_y - $gap}]] {
  foreach side {west east} pair [list [lrange $row_pins 0 1] [lrange $row_pins 2 3]] {
    set trunk_net [add_buffer reset_tree_${row}_${side}_trunk $port_x $y $root_net]
    set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    set branch_net [add_buffer reset_tree_${row}_$side $x $y $trunk_net]
    foreach item $pair {
      [lindex $item 2] connect $branch_net
    }
    lappend tree_nets $trunk_net $branch_net
    lappend tree_cells reset_tree_${row}_${side}_trunk reset_tree_${row}_$side
  }
}

# The trunks rise on M7 and run along the strip and the channel on M6, or lower where the strip's M6
# is full, and repairs keep the tree as it is. The tree is launched by a register, so it has most of a
# cycle and takes the default width; the wider rule that it had when it hung on the port left M6
# shapes that were not rectangles and spacing faults along the south trunks.
# The layer ranges go to a file that the router's own settings read before repair. Each net of the
# tree also gets a bound on its length, so that the router takes it first and gives way last; on its
# own the layer range left the south row's branches on 200 um of M4.
set layer_file [open $::env(RESULTS_DIR)/net_layers.tsv w]
puts $layer_file "# net, routing layers, longest length in um (0: none); written by flow/lpm_top/global_place.tcl"
foreach net $tree_nets {
  set box [$net getTermBBox]
  set length [expr {1.2 * ([$box dx] + [$box dy]) / $dbu + 10.0}]
  puts $layer_file [format "%s\tM4-M7\t%.1f" [$net getName] $length]
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
global_connect
utl::info FLW 932 "reset tree: [llength $tree_cells] buffers to [llength $pins] slice pins"

# LONG NETS TO THE SLICES
# The update bus, the readback word and done, and the keys and key_ready of the south row cross the
# strip or a slice, and the estimates and the router take them on M4 to M7. On M6 and M7 alone the
# bus could not leave its 47 um of pins at each slice, and detailed routing left 60,000 shorts on M6
# there. The other long strip nets have slack and keep the lower layers.
set long_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(upd_|rb_word|rb_done|key_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    # a port's own buffer may stand anywhere between its pin and the slice
    set work [list $net]
    set seen {}
    while {[llength $work] > 0} {
      set net [lindex $work 0]
      set work [lrange $work 1 end]
      if {[lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      set box [$net getTermBBox]
      if {[$box dx] + [$box dy] >= round(50.0 * $dbu)} {
        lappend long_nets [$net getName]
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[regexp {^BUF} [[$cell getMaster] getName]]} {
          foreach side [$cell getITerms] {
            if {([$side isInputSignal] || [$side isOutputSignal]) && [$side getNet] ne "NULL" && [$side getNet] ne $net} {
              lappend work [$side getNet]
            }
          }
        }
      }
    }
  }
}
foreach net [lsort -unique $long_nets] {
  puts $layer_file "$net\tM4-M7\t0"
}
close $layer_file
utl::info FLW 933 "[llength [lsort -unique $long_nets]] long nets to the slices on M4 to M7"

# SCAN OUTPUTS
# The stitch keeps each scan_out buffer where the chain ends. At the top a chain can end 700 um from its
# port on the east edge, which one buffer drove at 373 ps of slew against 320, so repair may size the
# buffer and add repeaters on its net.
unset_dont_touch [get_cells scan_out_buffer_*]

# Repair alone left that net at 424 ps, so repeaters go along it first, at most 100 um apart on a path
# along the chain end's row and then up the east edge.
set repeater_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set port_box [$bterm getBBox]
  set px [$port_box xMin]
  set py [$port_box yMin]
  set run [expr {abs($px - $dx)}]
  set length [expr {$run + abs($py - $dy)}]
  set count [expr {int(ceil($length / (100.0 * $dbu))) - 1}]
  if {$count < 1} {
    continue
  }
  $driver disconnect
  set previous_net [odb::dbNet_create $block "scan_out_run_${index}_0"]
  $driver connect $previous_net
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / ($count + 1.0)}]
    if {$along <= $run} {
      set x [expr {round($dx + ($px > $dx ? $along : -$along))}]
      set y $dy
    } else {
      set x [expr {round($px - 2.0 * $dbu)}]
      set y [expr {round($dy + ($py > $dy ? 1 : -1) * ($along - $run))}]
    }
    set repeater [odb::dbInst_create $block $repeater_master "scan_out_repeater_${index}_$k"]
    [$repeater findITerm A] connect $previous_net
    set previous_net [expr {$k == $count ? $port_net : [odb::dbNet_create $block "scan_out_run_${index}_$k"]}]
    [$repeater findITerm Y] connect $previous_net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
  }
}
