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
