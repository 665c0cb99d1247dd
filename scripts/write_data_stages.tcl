# Hold of the 256-bit write data from the AXI register file (aclk, u_regs byte_q) to the update engine
# (clk, u_update_engine upd_data) in one saved stage of the top's layout, at one corner, on the parasitics
# that the flow's repair used at that stage: the placement estimate after the tree (4_1_cts), the global
# route's estimate (5_1_grt), or a SPEF of the routed layout (6_final). It writes one line of figures to
# STAGE_REPORT: the hold buffers on the bits, the mean early launch clock at the byte_q registers and the mean
# late capture clock at the upd_data registers, each with the part of it that lies in wires, their difference,
# and the hold slack with the buffers. On
# the two estimated stages it then takes the buffers out and times the bits again on the same kind of
# estimate.
#
# It runs in the layout flow's environment, at the flow's fast corner (FAST_LIB_FILES, the slice's view
# included). Settings (environment): STAGE_NAME, STAGE_DB, STAGE_SDC, STAGE_PARASITICS (placement,
# global_routing or the path of a SPEF of the fast corner), STAGE_REPORT.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "write data stages: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "write data stages: FAIL: $message"
  exit 1
}

set stage [setting STAGE_NAME]
set parasitics [setting STAGE_PARASITICS]
set report_file [setting STAGE_REPORT]
foreach file [concat [setting FAST_LIB_FILES] [setting STAGE_DB] [setting STAGE_SDC]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# LOADING
# The fast corner's libraries alone, so that every arrival below is that corner's. The saved constraints name
# the slow library in set_driving_cell; that option is dropped in a copy, and the cell is found by name.
foreach lib [setting FAST_LIB_FILES] {
  read_liberty $lib
}
read_db [setting STAGE_DB]
set source [open [setting STAGE_SDC]]
set text [read $source]
close $source
set sdc_copy [file rootname $report_file]_$stage.sdc
set copy [open $sdc_copy w]
puts $copy [regsub -all -- {-library \S+ } $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# the flow's clock wire estimate from the tree on (flow/common/pre_cts.tcl)
set_wire_rc -clock -layer M5

proc load_parasitics {kind} {
  switch -- $kind {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
      if {![file readable $kind]} {
        fail "missing SPEF $kind"
      }
      read_spef $kind
    }
  }
}
load_parasitics $parasitics

# THE BITS
set ends {}
foreach cell [get_cells -quiet {u_update_engine.upd_data*}] {
  lappend ends {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
}
if {[llength $ends] != 256} {
  fail "[llength $ends] upd_data data pins, not 256"
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# hold slack of each bit; the launch and capture clock arrivals of each bit's worst hold path
proc time_bits {ends} {
  set slacks {}
  set launch {}
  set capture {}
  set launch_wires {}
  set capture_wires {}
  foreach end $ends {
    set path [lindex [find_timing_paths -path_delay min -to $end] 0]
    if {$path eq ""} {
      fail "no hold path to [get_full_name $end]"
    }
    set start [get_property $path startpoint]
    set start_cell [get_cells -of_objects $start]
    if {![string match {u_regs.*byte_q*} [get_full_name $start_cell]]} {
      fail "the worst hold path to [get_full_name $end] starts at [get_full_name $start], not at a byte_q register"
    }
    lappend slacks [get_property $path slack]
    set launch_pin [get_pins -of_objects $start_cell -filter "is_clock"]
    set capture_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock"]
    lappend launch [get_property $launch_pin arrival_min_rise]
    lappend capture [get_property $capture_pin arrival_max_rise]
    lappend launch_wires [clock_wires $launch_pin]
    lappend capture_wires [clock_wires $capture_pin]
  }
  return [list $slacks $launch $capture $launch_wires $capture_wires]
}

# the wire delay on a register's clock path, from the clock port to its clock pin: the sum over the nets of
# the arrival at the net's load on the path less the arrival at its driver (late arrivals)
proc clock_wires {clock_pin} {
  set total 0.0
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      fail "no net on [get_full_name $pin]"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        fail "no driver of [get_full_name $net]"
      }
      return [expr {$total + [get_property $pin arrival_max_rise] - [get_property $port arrival_max_rise]}]
    }
    set total [expr {$total + [get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {[llength $clock_inputs] == 1} {
      set pin $clock_inputs
    } elseif {[llength $inputs] == 1} {
      set pin $inputs
    } else {
      fail "no single clock input on [get_full_name $cell]"
    }
  }
  fail "the clock path to [get_full_name $clock_pin] is longer than 64 nets"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

lassign [time_bits $ends] slacks launch capture launch_wires capture_wires

# hold buffers between each upd_data register and its byte_q register: the chain of cells named hold*
# that drive the data pin
set buffers {}
foreach end $ends {
  set net [get_nets -of_objects $end]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $cell]]} {
      break
    }
    lappend buffers [get_full_name $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
set buffers [lsort -unique $buffers]

report_checks -path_delay min -to [lindex $ends 0] -format full_clock_expanded -digits 1

set line [format "%-8s %-15s buffers %5d  launch %6.1f (wires %5.1f)  capture %6.1f (wires %5.1f)  skew %5.1f  slack min %6.1f median %6.1f" \
  $stage [file tail $parasitics] [llength $buffers] [mean $launch] [mean $launch_wires] [mean $capture] \
  [mean $capture_wires] [expr {[mean $capture] - [mean $launch]}] [tcl::mathfunc::min {*}$slacks] [median $slacks]]

# WITHOUT THE BUFFERS
# Only on an estimate: a SPEF has no wires for the nets that removing the buffers joins.
if {$parasitics in {placement global_routing} && [llength $buffers] > 0} {
  remove_buffers {*}$buffers
  load_parasitics $parasitics
  lassign [time_bits $ends] bare_slacks
  append line [format "  without: min %6.1f median %6.1f" [tcl::mathfunc::min {*}$bare_slacks] [median $bare_slacks]]
} else {
  append line "  without: not timed"
}
puts "write data stages: $line"
set out [open $report_file a]
puts $out $line
close $out
