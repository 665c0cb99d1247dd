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
