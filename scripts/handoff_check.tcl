set check $::env(HANDOFF_CHECK)
set dir $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
set failures {}

# LIBRARIES
# The kit's LEF and Liberty, then the views of the levels below the one read.
foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
foreach level $::env(HANDOFF_BLOCKS) {
  read_lef $dir/$level.lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
  foreach level $::env(HANDOFF_BLOCKS) {
    read_liberty -corner $corner $dir/${level}_$corner.lib
  }
}

if {$check eq "netlist"} {
  # NETLIST
  set level $::env(HANDOFF_LEVEL)
  set mode $::env(HANDOFF_MODE)
  read_verilog $dir/$level.v
  link_design $level

  # Every cell with signal pins must have a timing model.
  set untimed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set mterm
    }]
    if {[llength $signals] > 0 && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend untimed [$master getName]
    }
  }
  set untimed [lsort -unique $untimed]
  if {[llength $untimed] > 0} {
    lappend failures "$level.v: cells without a timing model: [lrange $untimed 0 9]"
  }

  # Ports for the block check
  set ports [open $work/$level.ports w]
  foreach port [get_ports *] {
    puts $ports "[get_full_name $port] [get_property $port direction]"
  }
  close $ports

  foreach corner $corners {
    read_spef -corner $corner $dir/${level}_$corner.spef
  }
  read_sdc $dir/$level.$mode.sdc

  # The written constraints must time the netlist as the source constraints timed the database.
  set record [open $work/$level.$mode.slack]
  set expected [read $record]
  close $record
  foreach corner $corners {
    if {![regexp "slack $mode $corner (\\S+) (\\S+)" $expected -> setup hold]} {
      lappend failures "$work/$level.$mode.slack: no slack line for corner $corner"
      continue
    }
    set read_setup [worst_slack -max -corner $corner]
    set read_hold [worst_slack -min -corner $corner]
    puts [format "handoff: %s %s %s setup %.3f (written from %.3f) hold %.3f (written from %.3f)" \
      $level $mode $corner $read_setup $setup $read_hold $hold]
    if {abs($read_setup - $setup) > 0.05 || abs($read_hold - $hold) > 0.05} {
      lappend failures "$level $mode $corner: slack of the written constraints differs from the source's"
    }
  }
} elseif {$check eq "block"} {
  # BLOCKS
  # Each level is placed as a cell of a small netlist, as a parent would, by its LEF and Liberty.
  set wrapper $work/handoff_blocks.v
  set file [open $wrapper w]
  puts $file "module handoff_blocks ();"
  foreach level $::env(HANDOFF_BLOCKS) {
    puts $file "  $level u_$level ();"
  }
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design handoff_blocks

  foreach level $::env(HANDOFF_BLOCKS) {
    set before [llength $failures]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      lappend failures "$level.lef: no block $level"
      continue
    }
    set lef_ports [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      list [$mterm getName] [string tolower [$mterm getIoType]]
    }]
    set lef_ports [lsort -unique [lmap port $lef_ports {join $port " "}]]

    set file [open $work/$level.ports]
    set netlist_ports [lsort -unique [split [string trim [read $file]] "\n"]]
    close $file
    if {$lef_ports ne $netlist_ports} {
      lappend failures "$level: the LEF's pins differ from the netlist's ports"
    }

    foreach corner $corners {
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {$cell eq ""} {
        lappend failures "${level}_$corner.lib: no cell $level"
        continue
      }
      # The model groups buses, so each netlist port is looked up bit by bit, and each name of the
      # model must be a port or a bus of the netlist.
      set missing 0
      foreach port $netlist_ports {
        lassign $port name direction
        set pin [get_lib_pins -quiet ${level}_$corner/$level/$name]
        if {$pin eq "" || [get_property $pin direction] ne $direction} {
          incr missing
        }
      }
      set names [lmap port $netlist_ports {lindex $port 0}]
      set names [lsort -unique [concat $names [lmap name $names {regsub {\[\d+\]$} $name ""}]]]
      set extra [lmap pin [get_lib_pins -of_objects $cell] {
        if {[get_name $pin] in $names} continue
        get_name $pin
      }]
      if {$missing > 0 || [llength $extra] > 0} {
        lappend failures "${level}_$corner.lib: $missing ports of the netlist missing or of another\
          direction, and pins [lrange $extra 0 9] not in the netlist"
      }
    }
    if {[llength $failures] > $before} {
      continue
    }
    puts "handoff: $level block [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
      [llength $lef_ports] signal pins in LEF, Liberty and netlist alike"
  }
} else {
  error "HANDOFF_CHECK must be netlist or block, not $check"
}

foreach failure $failures {
  puts "handoff: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "handoff: $check check of [expr {$check eq "netlist" ? "$level $mode" : $::env(HANDOFF_BLOCKS)}] passed"
