set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# SRAMS
# Pairs face a shared channel (a mirrored, b upright) and the backs of neighbouring pairs abut.
# RES is mirrored so that its pins face the last channel at the east edge.
set sram_order {s1a s1b s2a s2b s3a s3b bma bmb res}
set sram_orient {s1a MY s1b R0 s2a MY s2b R0 s3a MY s3b R0 bma MY bmb R0 res MY}
set channel $::env(SLICE_CHANNEL)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_sram_(s1a|s1b|s2a|s2b|s3a|s3b|bma|bmb|res)([./]|$)} [$inst getName] -> tag]} {
    utl::error FLW 1 "SRAM [$inst getName] has no known table name"
  }
  if {[info exists sram($tag)]} {
    utl::error FLW 2 "two SRAMs for table $tag"
  }
  set sram($tag) $inst
}
foreach tag $sram_order {
  if {![info exists sram($tag)]} {
    utl::error FLW 3 "no SRAM found for table $tag"
  }
}

# The bottom edge sits on a multiple of 2.16 um, which is both a row boundary and an M4 track step,
# so the macro pins line up with the M4 tracks. The row stands one halo inside the core's west and
# north edges.
set sram_master [$sram(s1a) getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_y $::env(SRAM_Y)
if {abs($sram_y / 2.16 - round($sram_y / 2.16)) > 1e-6} {
  utl::error FLW 7 "SRAM row at y = $sram_y um is off the 2.16 um grid"
}
set core_y1 [expr {double([$core yMax]) / $dbu}]
if {$sram_y + $sram_height + $halo_y > $core_y1 + 1e-6} {
  utl::error FLW 8 "SRAM row at y = $sram_y um leaves no halo below the core's north edge"
}

set x [expr {$core_x0 + $halo_x}]
foreach tag $sram_order {
  if {[dict get $sram_orient $tag] eq "R0"} {
    set x [expr {$x + $channel}]
  }
  place_macro -macro_name [$sram($tag) getName] -location [list $x $sram_y] \
    -orientation [dict get $sram_orient $tag] -exact
  set x [expr {$x + $sram_width}]
}
set last_channel [expr {$core_x1 - $x}]
puts [format "SRAM row ends at %.3f um, last channel %.3f um, south band %.3f um" $x $last_channel \
  [expr {$sram_y - double([$core yMin]) / $dbu}]]
if {$last_channel < 2 * $halo_x + 2.0} {
  utl::error FLW 4 "last channel of $last_channel um is too narrow"
}

# ROWS AND TAPS
# Rows within a halo of a macro are cut. The same cell serves as tap and end cap, so every row
# piece that survives gets a tap at each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# A row piece that is left without a tap gets a placement blockage, since its cells would lie
# too far from a well tie.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blocked
  }
}
puts "row pieces without a tap, blocked: $blocked"

# PINS
# North and south pins sit on M5 tracks (offset 0.012, pitch 0.048) and skip the tracks next to
# the M5 supply straps.
proc place_pin_row {names y x pitch} {
  set strap_center [expr {$::env(STRAP_OFFSET) + 0.06}]
  foreach name $names {
    set track [expr {round(($x - 0.012) / 0.048)}]
    while 1 {
      set x_track [expr {0.012 + $track * 0.048}]
      set from_strap [expr {fmod($x_track - $strap_center, $::env(STRAP_STEP))}]
      if {$from_strap > 0.264 && $from_strap < $::env(STRAP_STEP) - 0.264} {
        break
      }
      incr track
    }
    place_pin -pin_name $name -layer M5 -location [list $x_track $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x_track + $pitch}]
  }
  return $x
}

proc bus_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# keys in the parser's order, above the S1 channel
set key_pins [concat key_valid key_ready [bus_bits key_prefix 63 0] [bus_bits key_tag 15 0]]
place_pin_row $key_pins [expr {$die_height - 0.096}] 4.0 0.192

# bus, clock and scan, readback, errors and results from west to east
set bus_pins [concat upd_valid upd_op [bus_bits upd_target 3 0] [bus_bits upd_row 7 0] upd_sel \
  [bus_bits upd_data 0 255]]
place_pin_row $bus_pins 0.096 40.0 0.144
place_pin_row {rst_n clk} 0.096 94.0 2.0
place_pin_row {scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]} 0.096 100.0 0.384
set readback_pins [concat rb_done [bus_bits rb_word 2 0] [bus_bits rb_data 0 31]]
place_pin_row $readback_pins 0.096 106.0 0.192
set error_pins [concat err_valid [bus_bits err_target 3 0] [bus_bits err_row 7 0]]
place_pin_row $error_pins 0.096 160.0 0.192
set result_pins [concat res_valid res_hit [bus_bits res_nexthop 19 0] [bus_bits res_tag 15 0]]
set pins_end [place_pin_row $result_pins 0.096 166.0 0.192]
if {$pins_end > $core_x1 - 2.0} {
  utl::error FLW 5 "south pins run to $pins_end um, past the core's east edge"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 6 "port [$bterm getName] has no place on the edge"
  }
}
