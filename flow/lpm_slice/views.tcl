set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# LIBRARIES
# One corner a session: with several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
set libraries [dict create \
  ss $::env(WC_NLDM_LIB_FILES) \
  tt $::env(TC_NLDM_LIB_FILES) \
  ff $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $libraries $corner]} {
  error "VIEW_CORNER must be one of [dict keys $libraries], not $corner"
}
foreach lib [concat [dict get $libraries $corner] $::env(SRAM_LIB)] {
  read_liberty $lib
}

# DATABASE AND PARASITICS
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model would count the driving cell of the clock port into every arc, so the views are written
# from a copy of the constraints without set_driving_cell. The parent gives its own drivers.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $views/lpm_slice_$corner.sdc
set copy [open $view_sdc w]
puts $copy "# written by flow/lpm_slice/views.tcl from $::env(VIEW_SDC) without set_driving_cell"
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# VIEWS
# The clock port's source latency belongs to the parent.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name lpm_slice_$corner $views/lpm_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/lpm_slice.lef
}

# PORT REGISTER LATENCY
# The top balances its clock at the port registers, which include the slice's own key capture and
# result launch registers. Their insertion delay from the clk pin at this corner, in ps, goes with
# the views for the top's routed-database ECO (flow/lpm_top/eco.tcl).
proc port_register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    if {[catch {get_cells -quiet -of_objects $pin} cells]} {
      continue
    }
    foreach cell $cells {
      lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return [lsort -unique $clock_pins]
}
set capture [port_register_clock_pins [get_fanout -from [get_ports {key_valid key_prefix* key_tag*}] -flat \
  -endpoints_only]]
set launch [port_register_clock_pins [get_fanin -to [get_ports {res_valid res_hit res_nexthop* res_tag*}] -flat \
  -startpoints_only]]
if {[llength $capture] == 0 || [llength $launch] == 0} {
  error "port register latency: [llength $capture] key capture and [llength $launch] result launch registers"
}
# The delay grows with the slew at the clk pin, so it is written for a range of input transitions (ps).
set latency_file [open $views/lpm_slice_$corner.port_latency w]
puts $latency_file "# written by flow/lpm_slice/views.tcl: clock insertion delay (ps) from the clk pin at corner\
  $corner to the [llength $capture] key capture and [llength $launch] result launch registers"
puts $latency_file "# port_latency clk_transition min mean max"
foreach transition {0 10 20 40 80} {
  set_input_transition $transition [get_ports clk]
  set arrivals [lmap pin [concat $capture $launch] {get_property $pin arrival_max_rise}]
  puts $latency_file [format "port_latency %d %.1f %.1f %.1f" $transition [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
close $latency_file
