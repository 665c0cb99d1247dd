# The flow sources this file inside a procedure, so what the procedures below share is global.
global block tech dbu die core column_grid end_cache unit strip_y0 strip_y1 site_width fence_density

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# GRIDS
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [$tech getManufacturingGrid]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridX] m5_first m5_second
set m5_pitch [expr {$m5_second - $m5_first}]

# A slice's own M5 pins line up with the top's tracks only if its origin sits on both
# the site grid and the M5 track pitch.
set column_grid [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]
if {[$core xMin] % $column_grid != 0 || [$core xMin] % $grid != 0} {
  utl::error FLW 901 "core origin [$core xMin] is off the column grid $column_grid"
}

proc snap_down {value pitch origin} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

proc snap_up {value pitch origin} {
  return [expr {$origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch}]
}

# Columns start at the west margin and step by the slice width plus at most one channel.
proc column_origins {width margin channel} {
  global column_grid core
  set west [snap_up [um $margin] $column_grid 0]
  set pitch [expr {(($width + [um $channel]) / $column_grid) * $column_grid}]
  set origins {}
  for {set c 0} {$c < 4} {incr c} {
    lappend origins [expr {$west + $c * $pitch}]
  }
  return $origins
}

# SLICES
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  utl::error FLW 902 "expected 8 lpm_slice instances, found [llength $slices]"
}

set master [[lindex $slices 0 1] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set origins [column_origins $slice_width $::env(WEST_MARGIN) $::env(SLICE_CHANNEL)]
set south_y [snap_up [um $::env(STRIP_HEIGHT)] $row_height [$core yMin]]
set row_pitch [expr {(($slice_height + [um $::env(ROW_CHANNEL)]) / $row_height) * $row_height}]
set north_y [expr {$south_y + $row_pitch}]

if {[lindex $origins end] + $slice_width > [$core xMax]} {
  utl::error FLW 903 "slices end at [expr {([lindex $origins end] + $slice_width) / double($dbu)}] um, past the core"
}
if {$north_y + $slice_height > [$core yMax]} {
  utl::error FLW 904 "north row ends past the core"
}

# Column c holds u_slice(2c) in the north row and u_slice(2c+1) in the south row.
foreach entry $slices {
  lassign $entry index inst
  set x [lindex $origins [expr {$index / 2}]]
  set y [expr {$index % 2 == 0 ? $north_y : $south_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

utl::info FLW 910 "slices [expr {$slice_width / double($dbu)}] x [expr {$slice_height / double($dbu)}] um,\
  columns at [lmap x $origins {expr {$x / double($dbu)}}] um, rows at\
  [expr {$south_y / double($dbu)}] and [expr {$north_y / double($dbu)}] um"

# KEEP-OUT
# The monitor area takes no cells and no M1 to M5 shapes, grid included, so its rows
# are cut as well as blocked.
lassign [lmap value $::env(KEEPOUT_AREA) {um $value}] keep_x0 keep_y0 keep_x1 keep_y1
set keep_um [lmap value [list $keep_x0 $keep_y0 $keep_x1 $keep_y1] {expr {$value / double($dbu)}}]
create_blockage -region $keep_um
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keep_um -layer $layer
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} {
    continue
  }
  if {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $row_x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [snap_up $keep_x1 $site_width $row_x0]
  set east_sites [expr {($row_x1 - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}

# PIN FRAME
# Each column's pin window is the part of it that both revisions share, computed from
# the two revisions' margins and channels, so both revisions place the same pins on the same tracks.
set pin_windows {}
for {set c 0} {$c < 4} {incr c} {
  set low 0
  set high [um 100000]
  foreach {margin channel} $::env(PIN_COLUMNS) {
    set x [lindex [column_origins $slice_width $margin $channel] $c]
    set low [expr {max($low, $x)}]
    set high [expr {min($high, $x + $slice_width)}]
  }
  set x [lindex $origins $c]
  if {$low < $x || $high > $x + $slice_width} {
    utl::error FLW 905 "the pin window of column $c does not lie over its slices"
  }
  lappend pin_windows [list $low $high]
}
set pin_limit [expr {0.97 * [um $::env(BASE_DIE_WIDTH)]}]

# Ports of one group in the order of its fields, each bus from its top bit.
proc ports_of {prefix fields} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0} {
      continue
    }
    regexp {^(.*?)(?:\[(\d+)\])?$} [string range $name [string length $prefix] end] -> field bit
    set rank [lsearch -exact $fields $field]
    if {$rank < 0} {
      continue
    }
    if {$bit eq ""} {
      set bit 0
    }
    lappend ports [list [expr {$rank * 1000 + 999 - $bit}] $name]
  }
  return [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
}

# Places ports west to east (north, south) or south to north (west, east) from start.
proc place_row {ports layer edge start pitch} {
  global die dbu
  set position $start
  foreach name $ports {
    switch $edge {
      north { set xy [list $position [$die yMax]] }
      south { set xy [list $position [$die yMin]] }
      west  { set xy [list [$die xMin] $position] }
      east  { set xy [list [$die xMax] $position] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [lmap value $xy {expr {$value / double($dbu)}}]
    set position [expr {$position + $pitch}]
  }
  return $position
}

set key_fields {valid ready prefix tag}
set result_centres {}
set res_fields {valid hit nexthop tag}
set pin_pitch [um 0.768]
set group_gap [um 2.0]

# north: keys of the south row on M7 across the north row, then keys of the north row on M5
# The slices take their keys within 18 um at their west end, so the key pins are packed at four M5
# and three M7 tracks and start over those slice pins. Wider groups put up to 130 um of extra wire on
# the key inputs, which have the tightest budget at the top.
set key_pitch [um 0.192]
for {set c 0} {$c < 4} {incr c} {
  lassign [lindex $pin_windows $c] low high
  set x [expr {$low + $group_gap}]
  foreach n [list [expr {2 * $c + 1}] [expr {2 * $c}]] layer {M7 M5} {
    set ports [ports_of key${n}_ $key_fields]
    set x [expr {[place_row $ports $layer north $x $key_pitch] + $group_gap}]
  }
  if {$x - $group_gap > $high} {
    utl::error FLW 906 "key pins of column $c overrun their window"
  }
}

# south: results at the east end of their column, below the result SRAM
for {set c 0} {$c < 4} {incr c} {
  lassign [lindex $pin_windows $c] low high
  set north_ports [ports_of res[expr {2 * $c}]_ $res_fields]
  set south_ports [ports_of res[expr {2 * $c + 1}]_ $res_fields]
  set span [expr {([llength $north_ports] + [llength $south_ports]) * $pin_pitch + $group_gap}]
  set x [snap_down [expr {$high - $group_gap - $span}] [um 0.048] 0]
  lappend result_centres [expr {$x + $span / 2}]
  set x [expr {[place_row $north_ports M5 south $x $pin_pitch] + $group_gap}]
  place_row $south_ports M5 south $x $pin_pitch
}

set centre [expr {[um $::env(BASE_DIE_WIDTH)] / 2}]
place_row {clk rst_n} M5 south [expr {$centre - $pin_pitch}] [expr {2 * $pin_pitch}]

# west: AXI4-Lite along the strip, next to the slave
set axi_fields {awvalid awready awaddr wvalid wready wdata wstrb bvalid bready bresp arvalid arready araddr rvalid rready rdata rresp}
set axi_ports [concat {aclk aresetn} [ports_of s_axi_ $axi_fields]]
set side_pitch [um 0.32]
set top [place_row $axi_ports M6 west [um 2.0] $side_pitch]
if {$top > [um $::env(STRIP_HEIGHT)]} {
  utl::error FLW 907 "west pins reach above the strip"
}

# east: interrupt and scan; these follow the east edge in the narrow revision
set scan_ports [concat irq [ports_of scan_ {en in out}]]
place_row $scan_ports M6 east [um 2.0] $side_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {FIRM FIXED PLACED LOCKED}} {
      set placed 1
    }
    if {[regexp {^(key|res|s_axi_|aclk|aresetn|clk|rst_n)} [$bterm getName]]} {
      foreach box [$pin getBoxes] {
        if {[$box xMax] > $pin_limit} {
          utl::error FLW 908 "[$bterm getName] lies east of 97% of the base width"
        }
      }
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 909 "ports without a pin: [lrange $unplaced 0 9]"
}

# UNIT PLACEMENT
# Ends of an instance: the registers and slices that its data inputs see through
# combinational logic (sources), or that its outputs reach (sinks).
proc is_end {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_data {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] ni {CLOCK POWER GROUND} && ![regexp {^(CLK|SE|SI)$} [$mterm getName]]}]
}

proc net_ends {net direction} {
  global end_cache
  set key "$direction,[$net getId]"
  if {[info exists end_cache($key)]} {
    return $end_cache($key)
  }
  set end_cache($key) {}
  set result {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "sources" ? [$iterm isOutputSignal] : ([$iterm isInputSignal] && [is_data $iterm])} {
      if {[is_end $inst]} {
        lappend result [$inst getName]
      } else {
        lappend result {*}[inst_ends $inst $direction]
      }
    }
  }
  set end_cache($key) [lsort -unique $result]
  return $end_cache($key)
}

proc inst_ends {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$direction eq "sources" ? ([$iterm isInputSignal] && [is_data $iterm]) : [$iterm isOutputSignal]} {
      lappend result {*}[net_ends $net $direction]
    }
  }
  return [lsort -unique $result]
}

proc units_of {names} {
  global unit
  set result {}
  foreach name $names {
    if {[info exists unit($name)]} {
      lappend result $unit($name)
    }
  }
  return [lsort -unique $result]
}

# Registers by their module: control at the west end, readback at mid-span.
array set unit {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(axi_slave|regs|update_engine)[./]} $name]} {
    set unit($name) west
  } elseif {[regexp {^u_readback[./]} $name]} {
    set unit($name) middle
  }
}

# The readback registers each slice's done pulse under its column before the select.
foreach entry $slices {
  lassign $entry index slice
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getName] ne "rb_done" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach name [net_ends [$iterm getNet] sinks] {
      if {[regexp {^u_readback[./]} $name]} {
        set unit($name) column[expr {$index / 2}]
      }
    }
  }
}

# The error log takes the slices' reports into registers at mid-span. Its own log registers are
# read by the register file on aclk with only half an aclk period, so they sit at the west end.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_error_log[./]} $name] || ![is_end $inst]} {
    continue
  }
  if {[lsearch -regexp [inst_ends $inst sources] {^u_slice\d+$}] >= 0} {
    set unit($name) middle
  } else {
    set unit($name) west
  }
}

# Each column of slices has its own copy of the counter select, which goes under that column.
foreach inst [$block getInsts] {
  if {[regexp {^u_counters\.gen_column\[(\d+)\]\.} [$inst getName] -> column]} {
    set unit([$inst getName]) column$column
  }
}

# Result registers and counters go under the column of the one slice whose results
# reach them.
foreach entry $slices {
  lassign $entry index inst
  set unit([$inst getName]) column[expr {$index / 2}]
}
set owned [lmap inst [$block getInsts] {
  if {[regexp {^u_(result_regs|counters)[./]} [$inst getName]] && [is_end $inst]} {set inst} else continue
}]
for {set pass 0} {$pass < 4} {incr pass} {
  set found 0
  foreach inst $owned {
    if {[info exists unit([$inst getName])]} {
      continue
    }
    set owners [units_of [inst_ends $inst sources]]
    if {[llength $owners] == 1} {
      set unit([$inst getName]) [lindex $owners 0]
      incr found
    }
  }
  if {$found == 0} {
    break
  }
}
foreach entry $slices {
  unset unit([[lindex $entry 1] getName])
}

# The bus stage is the set of registers that drive the slices' update inputs, with
# the clock gate in front of them.
foreach entry $slices {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {[regexp {^upd_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach name [net_ends [$iterm getNet] sources] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isSequential]} {
          set unit($name) middle
          foreach clock [$inst getITerms] {
            set mterm [$clock getMTerm]
            if {([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK") && [$clock getNet] ne "NULL"} {
              foreach driver [[$clock getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                  set unit([[$driver getInst] getName]) middle
                }
              }
            }
          }
        }
      }
    }
  }
}

# The readback row is written 32 bits at a time and read by the register file, so it is
# held at the west end: then 32 wires cross the strip rather than 256.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_readback[./]} $name] && [is_end $inst] && ![string match column* $unit($name)] && \
      [units_of [inst_ends $inst sinks]] eq "west"} {
    set unit($name) west
  }
}

# The counter pick takes its word from every column, so it sits at mid-span. The snapshot behind
# it is read only by the register file and sits at the west end.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists unit($name)] || ![regexp {^u_counters[./]} $name] || ![is_end $inst]} {
    continue
  }
  if {[llength [lsearch -all -glob [units_of [inst_ends $inst sources]] column*]] > 1} {
    set unit($name) middle
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists unit($name)] || ![regexp {^u_counters[./]} $name] || ![is_end $inst]} {
    continue
  }
  if {[units_of [inst_ends $inst sinks]] eq "west"} {
    set unit($name) west
  }
}

# A clock gate goes with the registers that it clocks.
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set units {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend units {*}[units_of [list [[$load getInst] getName]]]
        }
      }
    }
  }
  set units [lsort -unique $units]
  if {[llength $units] == 1} {
    set unit([$inst getName]) [lindex $units 0]
  }
}

# The error log reduces the reports beside its input registers, so that few wires reach the log.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists unit($name)] || [is_end $inst] || ![regexp {^u_error_log[./]} $name]} {
    continue
  }
  if {[units_of [inst_ends $inst sources]] eq "middle"} {
    set unit($name) middle
  }
}

# Logic fed from one column alone stays under it, as the first stage of the counter pick does, so
# that one word for each column passes the keep-out rather than one for each slice. Other logic goes
# with the unit of the registers it feeds, or else of those it is fed by.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists unit($name)] || [is_end $inst]} {
    continue
  }
  set source_units [units_of [inst_ends $inst sources]]
  if {[llength $source_units] == 1 && [string match column* [lindex $source_units 0]]} {
    set unit($name) [lindex $source_units 0]
    continue
  }
  set units [units_of [inst_ends $inst sinks]]
  if {[llength $units] == 0} {
    set units [units_of [inst_ends $inst sources]]
  }
  if {[llength $units] == 1} {
    set unit($name) [lindex $units 0]
  }
}

# FENCES
proc subtract {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      lappend result $box
      continue
    }
    if {$hy0 > $y0} { lappend result [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend result [list $x0 $hy1 $x1 $y1] }
    set my0 [expr {max($y0, $hy0)}]
    set my1 [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend result [list $x0 $my0 $hx0 $my1] }
    if {$hx1 < $x1} { lappend result [list $hx1 $my0 $x1 $my1] }
  }
  return $result
}

proc boxes_area {boxes} {
  set area 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

proc make_fence {name boxes} {
  global block unit dbu
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach member [array names unit] {
    if {$unit($member) eq $name} {
      $group addInst [$block findInst $member]
      incr count
    }
  }
  set corners [lmap box $boxes {lmap value $box {expr {$value / double($dbu)}}}]
  utl::info FLW 911 [format "fence %s: %d instances, %.0f um2, %s" $name $count \
    [expr {[boxes_area $boxes] / $dbu / $dbu}] $corners]
}

array set unit_area {}
foreach name [array names unit] {
  set master [[$block findInst $name] getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set unit_area($unit($name)) [expr {[info exists unit_area($unit($name))] ? $unit_area($unit($name)) + $area : $area}]
}
foreach name {west middle column0 column1 column2 column3} {
  if {![info exists unit_area($name)]} {
    utl::error FLW 912 "no cells found for the $name fence"
  }
}

# Fences are sized from their cells at 40% density and leave the rest of the strip to
# unassigned logic and to the buffers of later steps, which join no fence.
set fence_density 0.4
set strip_y0 [$core yMin]
set strip_y1 [expr {$south_y - [um $::env(MACRO_ROWS_HALO_Y)]}]
set strip_height [expr {$strip_y1 - $strip_y0}]
set keep_out [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# west end: AXI slave, registers and update engine, the full height of the strip
set width [snap_up [expr {round($unit_area(west) / $fence_density / $strip_height)}] $site_width 0]
set west_box [list [$core xMin] $strip_y0 [expr {[$core xMin] + $width}] $strip_y1]
make_fence west [list $west_box]

# mid-span: bus stage, readback and error log, halfway between the outermost update
# pins of the slices, and ending at the keep-out if it lies there
set update_x {}
foreach entry $slices {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {[regexp {^upd_} [[$iterm getMTerm] getName]]} {
      lappend update_x [[$iterm getBBox] xMin]
    }
  }
}
set middle [expr {([tcl::mathfunc::min {*}$update_x] + [tcl::mathfunc::max {*}$update_x]) / 2}]
set width [snap_up [expr {round($unit_area(middle) / $fence_density / $strip_height)}] $site_width 0]
set mid_x1 [expr {min($middle + $width / 2, $keep_x0)}]
set mid_box [list [expr {$mid_x1 - $width}] $strip_y0 $mid_x1 $strip_y1]
make_fence middle [list $mid_box]

# Under each column a box on the south edge, as close to the column's result pins as the
# keep-out and the other fences allow: half the strip high, or the full height if needed.
proc free_box {area low high centre holes} {
  global core strip_y0 strip_y1 site_width fence_density
  foreach top [list [expr {($strip_y0 + $strip_y1) / 2}] $strip_y1] {
    set width [snap_up [expr {round($area / $fence_density / ($top - $strip_y0))}] $site_width 0]
    for {set step 0} {$step * $site_width <= $high - $low} {incr step} {
      foreach sign {1 -1} {
        set x0 [snap_down [expr {$centre - $width / 2 + $sign * $step * $site_width}] $site_width [$core xMin]]
        set box [list $x0 $strip_y0 [expr {$x0 + $width}] $top]
        if {$x0 < $low || $x0 + $width > $high} {
          continue
        }
        if {[boxes_area [subtract_all [list $box] $holes]] == [boxes_area [list $box]]} {
          return $box
        }
      }
    }
  }
  return {}
}

proc subtract_all {boxes holes} {
  foreach hole $holes {
    set boxes [subtract $boxes $hole]
  }
  return $boxes
}

for {set c 0} {$c < 4} {incr c} {
  set x0 [lindex $origins $c]
  set box [free_box $unit_area(column$c) $x0 [expr {$x0 + $slice_width}] [lindex $result_centres $c] \
    [list $keep_out $west_box $mid_box]]
  if {$box eq {}} {
    utl::error FLW 913 "no room in the strip for the fence of column $c"
  }
  make_fence column$c [list $box]
}
