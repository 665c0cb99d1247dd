# ECO 1 of release 1.1 (counter clear at the snapshot) on the routed top of release 1.0. The logic is
# that of the patched RTL, written here gate by gate onto the release netlist, and found by the
# registers' names. The router's own steps that place and route an edit are procedures of a hook
# (ECO_EDITS_TCL: eco_open, eco_place, eco_route, eco_close), since they differ from router to router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_START_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# START CELLS
# Every cell of the start but fill keeps its place: placement sees them as fixed, and repair as not to
# be touched. Their states are put back at the end.
set start_status {}
set start_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
foreach net [$block getNets] {
  lappend start_nets $net
}

# Registers by their RTL name, the part of the instance name before synthesis's '$' suffix, without
# the database's escapes.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut > 0 && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict set registers [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 970 "ECO 1: no register $name in the start database"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "ECO 1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# complement of a register's value (the scan flip-flops have only QN)
proc inverted {name} {
  return [pin_net [register $name] QN]
}

set changed_nets {}
set new_cells {}
set new_insts {}

proc make_net {name} {
  global block changed_nets
  set net [odb::dbNet_create $block $name]
  lappend changed_nets $net
  return $net
}

# A new cell with its input pins on the given nets and its output on a new net named after it.
proc make_cell {master name inputs {output Y}} {
  global db block new_cells new_insts changed_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set new_insts $name $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend changed_nets $net
  }
  lappend new_cells $inst
  if {$output eq ""} {
    return $inst
  }
  set net [make_net "${name}_y"]
  [$inst findITerm $output] connect $net
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves an input pin to another net.
proc move_pin {iterm net} {
  global changed_nets
  lappend changed_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend changed_nets $net
}

# The router's session for edits opens before the first one.
source $::env(ECO_EDITS_TCL)
eco_open

# SNAPSHOT CLEAR ON ACLK
# snap_clear takes wr_data[8] where snap_select takes its bits. The write of CNT_SELECT is read off the
# toggle, whose D pin is its complement exactly then, and wr_data[8] comes with the reset mask of a
# staging byte, whose D pin is wr_data[8] & areset_q.
set toggle [register u_regs.snap_toggle]
set toggle_next [pin_net $toggle D]
set write_select [make_cell XNOR2x1_ASAP7_75t_R eco1_write_select [list A $toggle_next B [inverted u_regs.snap_toggle]]]
set write_select_n [make_cell XOR2x1_ASAP7_75t_R eco1_write_select_n [list A $toggle_next B [inverted u_regs.snap_toggle]]]
set data_bit [pin_net [register {u_regs.gen_wdata[0].gen_byte[1].byte_q[0]}] D]

set snap_clear [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] {u_regs.snap_clear$_SDFFE_PP0P_}]
lappend new_cells $snap_clear
set snap_clear_n [make_net eco1_snap_clear_n]
[$snap_clear findITerm QN] connect $snap_clear_n
set clear_hold [make_cell NOR2x1_ASAP7_75t_R eco1_clear_hold [list A [inverted u_regs.areset_q] B $snap_clear_n]]
set clear_next [make_cell AO22x1_ASAP7_75t_R eco1_clear_next \
  [list A1 $write_select A2 $data_bit B1 $write_select_n B2 $clear_hold]]
[$snap_clear findITerm D] connect $clear_next

# CLEAR ON CLK
set clear_q [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] {u_counters.clear_q$_DFF_P_}]
lappend new_cells $clear_q
set clear_q_n [make_net eco1_clear_q_n]
[$clear_q findITerm QN] connect $clear_q_n
[$clear_q findITerm D] connect [make_cell INVx1_ASAP7_75t_R eco1_snap_clear [list A $snap_clear_n]]

# RESTART OF EACH SLICE
# Each slice's restart register is set at the edge that sets snap_load (rst_q & snap_take, snap_take
# being (toggle_q ^ snap_seen) & up_q) when clear_q is set and the select names the slice. The request
# and select registers stand at the west end of the strip and the counters up to 730 um east of them,
# so the take and the select are decoded at the west and rst_q joins at the register, from the
# slice's own branch of the reset tree (below). In trials, the take from snap_load's D pin, at the
# far end of the reset tree, missed setup by 220 ps, and rst_q taken at the west by 30 ps.
set reset_n [inverted u_counters.rst_q]
set same [make_cell XNOR2x1_ASAP7_75t_R eco1_toggle_same \
  [list A [inverted u_counters.toggle_q] B [inverted u_counters.snap_seen]]]
set take [make_cell NOR3x1_ASAP7_75t_R eco1_clear_take \
  [list A $same B [inverted u_counters.up_q] C $clear_q_n]]
set new_flops [list $snap_clear aclk $clear_q clk]
set high_n {}
set high {}
foreach bit {0 1} {
  dict set high_n $bit [inverted "u_counters.select_high\[$bit\]"]
  dict set high $bit [make_cell INVx1_ASAP7_75t_R "eco1_select_high_$bit" [list A [dict get $high_n $bit]]]
}
set restart {}
for {set column 0} {$column < 4} {incr column} {
  # select_high == column, as a NOR of the two bits that differ from it
  set a [expr {$column & 2 ? [dict get $high_n 1] : [dict get $high 1]}]
  set b [expr {$column & 1 ? [dict get $high_n 0] : [dict get $high 0]}]
  set column_select [make_cell NOR2x1_ASAP7_75t_R "eco1_column_$column" [list A $a B $b]]
  set low_n [inverted "u_counters.gen_column\[$column\].select_low"]
  set low [make_cell INVx1_ASAP7_75t_R "eco1_select_low_$column" [list A $low_n]]
  foreach slice [list [expr {2 * $column}] [expr {2 * $column + 1}]] literal [list $low_n $low] {
    dict set restart_select $slice [make_cell AND3x1_ASAP7_75t_R "eco1_restart_select_$slice" \
      [list A $take B $column_select C $literal]]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "u_counters.restart\\\[$slice\\\]\$_SDFF_PP0_"]
    lappend new_cells $flop
    lappend new_flops $flop clk
    dict set restart_flop $slice $flop
    set restart_n [make_net "eco1_restart_n_$slice"]
    [$flop findITerm QN] connect $restart_n
    dict set restart_inverted $slice $restart_n
  }
}

# RESET INPUTS OF EACH SLICE'S COUNTERS
# Synthesis folded the counters' clear into their carry logic, so the reset reaches gates all
# along it. Each gate input on the reset tree (u_counters.rst_q through buffers and inverters) is
# traced forward to the counters' D pins, which must all belong to one slice.
proc output_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}

set slice_of_register {}
foreach kind {hit miss} {
  for {set bit 0} {$bit < 384} {incr bit} {
    dict set slice_of_register [[register "u_counters.${kind}_count\[$bit\]"] getName] [expr {$bit / 48}]
  }
}

proc cone_slices {inst {seen {}}} {
  global slice_of_register cone_memo
  set name [$inst getName]
  if {[info exists cone_memo($name)]} {
    return $cone_memo($name)
  }
  set slices {}
  foreach output [output_iterms $inst] {
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      set target_name [$target getName]
      if {[[$target getMaster] isBlock] || [regexp {^(ICG|DHL|DLL)} [[$target getMaster] getName]]} {
        lappend slices "other:$target_name"
      } elseif {[regexp {^SDFH} [[$target getMaster] getName]]} {
        if {[dict exists $slice_of_register $target_name] && [[$load getMTerm] getName] eq "D"} {
          lappend slices [dict get $slice_of_register $target_name]
        } else {
          lappend slices "other:$target_name/[[$load getMTerm] getName]"
        }
      } else {
        lappend slices {*}[cone_slices $target]
      }
    }
  }
  set cone_memo($name) [lsort -unique $slices]
  return $cone_memo($name)
}

set tree [list [list $reset_n 0]]
set tree_nets {}
set reset_pins {}
while {[llength $tree] > 0} {
  set tree [lassign $tree entry]
  lassign $entry net positive
  lappend tree_nets $entry
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend tree [list [pin_net $inst Y] $positive]
    } elseif {[regexp {^INV} $master]} {
      lappend tree [list [pin_net $inst Y] [expr {!$positive}]]
    } elseif {[string match eco1_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    } elseif {[regexp {^(SDFH|ICG|DHL|DLL)} $master]} {
      # a scan input on the tree; a register's data input would be a reset that the ECO can't follow
      if {[[$iterm getMTerm] getName] ne "SI"} {
        utl::error FLW 976 "ECO 1: the counter reset reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    } else {
      set slices [cone_slices $inst]
      if {[llength $slices] == 1 && [string is integer [lindex $slices 0]]} {
        lappend reset_pins [list $iterm [lindex $slices 0] $positive]
      } elseif {[lsearch -glob $slices {[0-9]*}] >= 0} {
        utl::error FLW 972 "ECO 1: reset input [$inst getName]/[[$iterm getMTerm] getName] reaches $slices"
      }
    }
  }
}
utl::info FLW 973 "ECO 1: [llength $reset_pins] reset inputs of the counters"

# Each slice's own reset is rst_q & !restart, from the branch of the reset tree that reached most of
# its counters' reset inputs, so the reset keeps the timing of its tree; its complement is made where
# the tree gave one.
for {set slice 0} {$slice < 8} {incr slice} {
  set pins [lsearch -all -inline -index 1 $reset_pins $slice]
  if {[llength $pins] == 0} {
    utl::error FLW 974 "ECO 1: no reset input found for the counters of slice $slice"
  }
  set branches {}
  foreach entry $pins {
    lassign $entry iterm - positive
    if {$positive} {
      dict incr branches [$iterm getNet]
    }
  }
  if {[dict size $branches] == 0} {
    utl::error FLW 983 "ECO 1: no reset input of slice $slice takes rst_q itself"
  }
  set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $branches] 0]
  set restart_n [dict get $restart_inverted $slice]
  set next [make_cell AND2x2_ASAP7_75t_R "eco1_restart_next_$slice" [list A [dict get $restart_select $slice] B $branch]]
  [[dict get $restart_flop $slice] findITerm D] connect $next

  # The load of bit 0 is restart & rst_q, since rst_q may fall at the edge after the restart register
  # is set: from the branch of the tree that carries !rst_q nearest to the slice's counters.
  set xs {}
  set ys {}
  foreach entry $pins {
    lassign [inst_centre [[lindex $entry 0] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set reset_local_n ""
  set nearest 1e18
  foreach entry $tree_nets {
    lassign $entry net positive
    if {$positive} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [inst_centre [$iterm getInst]] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set reset_local_n $net
        }
      }
    }
  }
  dict set restart $slice [make_cell NOR2x1_ASAP7_75t_R "eco1_restart_$slice" [list A $restart_n B $reset_local_n]]

  set keep [make_cell AND2x2_ASAP7_75t_R "eco1_reset_$slice" [list A $branch B $restart_n]]
  set keep_n ""
  foreach entry $pins {
    lassign $entry iterm - positive
    if {$positive} {
      move_pin $iterm $keep
    } else {
      if {$keep_n eq ""} {
        set keep_n [make_cell NAND2x1_ASAP7_75t_R "eco1_reset_n_$slice" [list A $branch B $restart_n]]
      }
      move_pin $iterm $keep_n
    }
  }

  # Bit 0 of each counter loads the increment on a restart.
  set valid [make_cell INVx1_ASAP7_75t_R "eco1_valid_$slice" [list A [inverted "u_result_regs.res_valid\[$slice\]"]]]
  set hit_n [inverted "u_result_regs.res_hit\[$slice\]"]
  set hit [make_cell INVx1_ASAP7_75t_R "eco1_hit_$slice" [list A $hit_n]]
  foreach kind {hit miss} literal [list $hit $hit_n] {
    set flop [register "u_counters.${kind}_count\[[expr {48 * $slice}]\]"]
    set d [$flop findITerm D]
    set old [$d getNet]
    set next [make_cell AO32x1_ASAP7_75t_R "eco1_${kind}_load_$slice" \
      [list A1 [dict get $restart $slice] A2 $valid A3 $literal B1 $keep B2 $old]]
    move_pin $d $next
  }
}

# ID 0x4C504D02
# The read data registers take the read mux at the AR handshake, and the ID word is the only one that
# changes: where the read address is word 0, bit 0 is forced to 0 and bit 1 to 1. An AND and an OR
# in front of the D pins cost less of the input budget than an XOR did in a trial.
set address_nets {}
for {set bit 2} {$bit < 12} {incr bit} {
  set port [$block findBTerm "s_axi_araddr\[$bit\]"]
  set net [$port getNet]
  # past the input buffer, where there is one
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
  lappend address_nets $net
}
lassign $address_nets a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set any_low [make_cell OR4x1_ASAP7_75t_R eco1_word_low [list A $a2 B $a3 C $a4 D $a5]]
set any_mid [make_cell OR4x1_ASAP7_75t_R eco1_word_mid [list A $a6 B $a7 C $a8 D $a9]]
set any_high [make_cell OR2x2_ASAP7_75t_R eco1_word_high [list A $a10 B $a11]]
set word_zero [make_cell NOR3x1_ASAP7_75t_R eco1_word_zero [list A $any_low B $any_mid C $any_high]]
set word_other [make_cell OR3x1_ASAP7_75t_R eco1_word_other [list A $any_low B $any_mid C $any_high]]
foreach bit {0 1} master {AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R} force [list $word_other $word_zero] {
  set flop [register "u_axi_slave.s_axi_rdata\[$bit\]"]
  set d [$flop findITerm D]
  set next [make_cell $master "eco1_rdata_$bit" [list A [$d getNet] B $force]]
  move_pin $d $next
}
utl::info FLW 975 "ECO 1: [llength $new_cells] cells of logic"

# PLACES
# A new gate that reads a register of the start stands beside that register, so the register's own net
# gains no wire: in a trial the select registers' longer nets slowed the pick paths, which repair then
# buffered. Each restart register stands at the centre of the gates that its slice's reset reaches, so
# that the long wire from the request and select registers at the west end of the strip is on its D
# side, which has a whole cycle; halfway along it, the slice reset's path into the carry logic took
# more repair in a trial. Every other new cell starts at the centre of the cells that it connects to,
# those placed before it included, and the router's edit step then legalizes it into the nearest free
# sites.
set anchored {}
foreach inst $new_cells {
  if {$inst in $anchored || [regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set source ""
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [dict exists $start_status [$driver getName]] &&
          [regexp {^SDFH} [[$driver getMaster] getName]]} {
        set source $driver
      }
    }
    if {$source ne ""} {
      lassign [inst_centre $source] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend anchored $inst
      break
    }
  }
}

foreach {flop clock} $new_flops {
  if {![regexp {restart\\\[(\d)\\\]} [$flop getName] -> slice]} {
    continue
  }
  set xs {}
  set ys {}
  foreach entry [lsearch -all -inline -index 1 $reset_pins $slice] {
    lassign [inst_centre [[lindex $entry 0] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  $flop setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $flop setPlacementStatus PLACED
  lappend anchored $flop
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {$inst in $anchored} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [inst_centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 977 "ECO 1: [$inst getName] has no connected cell to be placed by"
  }
}

# SCAN, CLOCK AND SCAN ENABLE OF THE NEW FLIP-FLOPS
# A new flip-flop goes into a top chain just before the nearest flip-flop that is clocked by a leaf of
# the same clock and follows one of that clock, so the chain changes clock nowhere new. It takes that
# flip-flop's clock leaf, scan enable branch and scan input; that flip-flop then shifts from the new
# one's QN, so it and the rest of its chain change polarity.
proc clock_port {iterm} {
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
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set map_file $::env(RESULTS_DIR)/scan_chains.tsv
set input [open $map_file]
set map_header {}
set chains {}
foreach line [split [read $input] "\n"] {
  if {[string match "#*" $line] || [string match "chain\t*" $line]} {
    lappend map_header $line
  } elseif {[regexp {^(\d+)\t(\d+)\t(\S+)\t([01])$} $line -> chain position name inverted]} {
    dict lappend chains $chain [list $name $inverted]
  } elseif {$line ne ""} {
    utl::error FLW 978 "ECO 1: unread line in $map_file: $line"
  }
}
close $input

foreach {flop clock} $new_flops {
  lassign [inst_centre $flop] x y
  set best ""
  dict for {chain rows} $chains {
    if {$chain < 16} {
      continue
    }
    for {set index 1} {$index < [llength $rows]} {incr index} {
      set before [$block findInst [lindex $rows [expr {$index - 1}] 0]]
      set after [$block findInst [lindex $rows $index 0]]
      if {$before eq "NULL" || $after eq "NULL"} {
        utl::error FLW 979 "ECO 1: chain $chain names a cell that the database lacks"
      }
      if {![regexp {^SDFH} [[$before getMaster] getName]] || ![regexp {^SDFH} [[$after getMaster] getName]]} {
        continue
      }
      if {[clock_port [$before findITerm CLK]] ne $clock || [clock_port [$after findITerm CLK]] ne $clock} {
        continue
      }
      lassign [inst_centre $after] ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "ECO 1: no place in a top chain for [$flop getName]"
  }
  lassign $best distance chain index
  set rows [dict get $chains $chain]
  set after [$block findInst [lindex $rows $index 0]]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [pin_net $after $pin]
    lappend changed_nets [pin_net $after $pin]
  }
  [$flop findITerm SI] connect [pin_net $after SI]
  move_pin [$after findITerm SI] [pin_net $flop QN]
  set inverted [lindex $rows $index 1]
  set tail [lmap row [lrange $rows $index end] {list [lindex $row 0] [expr {1 - [lindex $row 1]}]}]
  dict set chains $chain [concat [lrange $rows 0 [expr {$index - 1}]] [list [list [$flop getName] $inverted]] $tail]
  utl::info FLW 981 [format "ECO 1: %s on %s joins chain %d before %s, %.1f um away" [$flop getName] \
    [[pin_net $after CLK] getName] $chain [$after getName] [expr {$distance / double($dbu)}]]
}

set output [open $map_file w]
puts $output [join $map_header "\n"]
dict for {chain rows} $chains {
  set position 0
  foreach row $rows {
    puts $output [join [list $chain [incr position] [lindex $row 0] [lindex $row 1]] "\t"]
  }
}
close $output

# PLACE THE EDIT
set changed_nets [lsort -unique $changed_nets]
utl::info FLW 982 "ECO 1: [llength $new_cells] new cells, [llength $changed_nets] new or changed nets"
eco_place

# REPAIR
# Only the new cells and the new and changed nets may be repaired: every other cell and net of the
# start is not to be touched.
set changed_names {}
foreach net $changed_nets {
  dict set changed_names [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $start_nets {
  if {![dict exists $changed_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# The edit is made on a routed database, so setup repair aims at the margin of the release's
# routed-database ECO (ECO_SETUP_MARGIN), not at the placement's larger one.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ROUTE THE EDIT
eco_route
eco_close

# FILL
# The edit session took every fill cell out, and the same fill step as the layout flow's puts them back
# in the sites that the new cells left free.
filler_placement $::env(FILL_CELLS)

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach net $start_nets {
  $net setDoNotTouch 0
}

# RECORD
set output [open $::env(RESULTS_DIR)/eco1_cells.tsv w]
puts $output "cell\tmaster\tx_um\ty_um"
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $output [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $output

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
