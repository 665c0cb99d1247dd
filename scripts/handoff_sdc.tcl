set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
file mkdir $out $work

# LIBRARIES AND PARASITICS
# All corners in one session, so that the port budgets' reference register is the one nearest the
# mean clock arrival at every corner together.
define_corners {*}$corners
foreach corner $corners {
  set libraries $::env(HANDOFF_LIBERTY_$corner)
  if {[llength $libraries] == 0} {
    error "no Liberty files for corner $corner"
  }
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
if {[[ord::get_db_block] getName] ne $level} {
  error "$::env(HANDOFF_DB) holds [[ord::get_db_block] getName], not $level"
}
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}

# CONSTRAINTS
# The constraints take their port budgets from the mean clock arrival of this layout. Written out,
# each budget names its reference register, so the file needs nothing but the netlist.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
write_sdc -digits 4 $out/$level.$mode.sdc
puts "handoff: wrote $out/$level.$mode.sdc"

# SLACK RECORD
# The read-back compares these with the timing of the written file on the linked netlist.
set record [open $work/$level.$mode.slack w]
foreach corner $corners {
  puts $record [format "slack %s %s %.3f %.3f" $mode $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $record [format "mean_arrival %s %s %s %.1f" $mode $corner $name [mean_clock_arrival $name $corner]]
  }
}
close $record
