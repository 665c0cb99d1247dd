set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set views $::env(HANDOFF_WRITE)
file mkdir $out $work

# LIBRARIES
# One corner a session: with several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses in the parent.
if {[llength $::env(HANDOFF_LIBERTY)] == 0} {
  error "no Liberty files for corner $corner"
}
foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}

# DATABASE
read_db $::env(HANDOFF_DB)
if {[[ord::get_db_block] getName] ne $level} {
  error "$::env(HANDOFF_DB) holds [[ord::get_db_block] getName], not $level"
}

# PARASITICS
# The kit's rules file holds a single model, so all three corners get the same extraction. The model
# index is a setting to let a kit with corner models give each corner its own.
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set spef $out/${level}_$corner.spef
write_spef $spef
read_spef $spef
puts "handoff: wrote $spef"

if {"liberty" ni $views && "lef" ni $views} {
  exit
}

# CONSTRAINTS
# The model would count the driving cell of the clock port into every arc, so it is written from a
# copy of the constraints without set_driving_cell. The parent gives its own drivers.
set source [open $::env(HANDOFF_CONSTRAINTS)]
set lines [split [read $source] "\n"]
close $source
set model_sdc $work/${level}_$corner.model.sdc
set copy [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# CLOCK INSERTION
# Arrival of each clock at the registers of this level and at the clock pins of its hardened blocks,
# for the integration notes.
set blocks {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_macro] && [get_property [get_property $cell liberty_cell] name] ne "fakeram_256x128"} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend blocks $pin
      }
    }
  }
}
set report [open $work/${level}_$corner.clock w]
puts $report "# clock corner kind count min mean max (ps from the clock port)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [lmap pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set pin
  }]
  set pins [lmap pin $blocks {
    if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
    set pin
  }]
  foreach {kind found} [list registers $registers blocks $pins] {
    if {[llength $found] == 0} {
      continue
    }
    set arrivals [lmap pin $found {get_property $pin arrival_max_rise}]
    puts $report [format "clock %s %s %s %d %.1f %.1f %.1f" $name $corner $kind [llength $found] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $report

# VIEWS
# The clock port's source latency belongs to the parent.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
if {"liberty" in $views} {
  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  puts "handoff: wrote $out/${level}_$corner.lib"
}
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff: wrote $out/$level.lef"
}

# KEEP-OUT IN THE ABSTRACT
# The abstract blocks every layer in use over the whole outline, which would also close the keep-out
# that the parent must keep free for its own cells. Each full-outline obstruction is cut around the
# design's obstructions on that layer, and on layers without routing around its hard placement
# blockages.
proc subtract_box {rects box} {
  lassign $box x0 y0 x1 y1
  set result {}
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
      lappend result $rect
      continue
    }
    if {$y0 > $bottom} {lappend result [list $left $bottom $right $y0]}
    if {$y1 < $top} {lappend result [list $left $y1 $right $top]}
    set low [expr {max($y0, $bottom)}]
    set high [expr {min($y1, $top)}]
    if {$x0 > $left} {lappend result [list $left $low $x0 $high]}
    if {$x1 < $right} {lappend result [list $x1 $low $right $high]}
  }
  return $result
}

if {"lef" in $views} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax]] {expr {$value / double($dbu)}}]
  }
  set placement {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend placement [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}]
    }
  }

  set file [open $out/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set written {}
  set layer ""
  set in_obs 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
              && [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value)}}] eq $die_rect} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
        set boxes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
      } else {
        set boxes $placement
      }
      if {[llength $boxes] > 0} {
        set rects [list $die_rect]
        foreach box $boxes {
          set rects [subtract_box $rects $box]
        }
        foreach rect $rects {
          lappend written [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
        }
        incr cut
        continue
      }
    }
    lappend written $line
  }
  set file [open $out/$level.lef w]
  puts -nonewline $file [join $written "\n"]
  close $file
  if {[llength $placement] > 0 && $cut == 0} {
    error "$level.lef: the design has [llength $placement] keep-out areas, and no full-outline obstruction was found to open"
  }
  puts "handoff: $level.lef: $cut layers opened over [llength $placement] keep-out areas"
}
