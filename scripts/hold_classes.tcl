# Sorts the hold buffers of one level by the class of path that each pads, from the worst hold path through
# the buffer's input at one corner. HOLD_SCOPE=slice times the slice alone; HOLD_SCOPE=top times both levels as
# one design (the flat-timing check's loading) and sorts the top's own buffers.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "hold classes: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "hold classes: FAIL: $message"
  exit 1
}

set scope [setting HOLD_SCOPE]
set report_file [setting HOLD_REPORT]

# LOADING
if {$scope eq "top"} {
  set ::flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]

} elseif {$scope eq "slice"} {
  foreach file [concat [setting FLAT_LIBERTY] [setting FLAT_NETLISTS] [setting FLAT_SDC] [setting FLAT_BLOCK_SPEF]] {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
  foreach file [setting FLAT_LIBERTY] {
    read_liberty $file
  }
  read_verilog [setting FLAT_NETLISTS]
  link_design [setting FLAT_BLOCK]
  set ::clock_tree_built 1
  read_sdc [setting FLAT_SDC]
  set_propagated_clock [all_clocks]
  read_spef [setting FLAT_BLOCK_SPEF]
} else {
  fail "HOLD_SCOPE is $scope, not slice or top"
}

# BRANCHES
# The clock gate that a register sits behind, or free, and the leaf net that clocks it.
proc branch {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return free
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return free
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return free
    }
  }
  return free
}

proc leaf {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  return [expr {$net eq "" ? [get_full_name $clock_pin] : [get_full_name $net]}]
}

proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] 0]
}

proc kind_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set owner [expr {$::scope eq "top" && [regexp {^u_slice[0-9]+/} [get_full_name $pin]] ? "slice " : ""}]
  if {[string match fakeram* $ref]} {
    return ${owner}sram
  }
  return ${owner}register
}

# PATHS
set buffers [get_cells -quiet hold*]
set buffers [lsearch -all -inline -regexp [lmap cell $buffers {get_full_name $cell}] {^hold[0-9]+$}]
if {[llength $buffers] == 0} {
  fail "no hold buffers in the design"
}
set rows {}
set classes [dict create]
foreach name $buffers {
  set input [get_pins -quiet $name/A]
  if {$input eq ""} {
    fail "hold buffer $name has no input A"
  }
  set ends [find_timing_paths -path_delay min -through $input]
  if {[llength $ends] == 0} {
    dict lappend classes "unconstrained" [list $name 0 0]
    lappend rows [list $name unconstrained - - - - -]
    continue
  }
  set path_end [lindex $ends 0]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set start_kind [kind_of $start]
  set end_kind [kind_of $end]
  set end_pin [lindex [split [get_full_name $end] /] end]

  set launch ""
  set capture ""
  if {$start_kind in {register sram {slice register} {slice sram}}} {
    set launch [clock_pin_of $start]
  }
  if {$end_kind in {register sram {slice register} {slice sram}}} {
    set capture [clock_pin_of $end]
  }
  set skew ""
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_min_rise]}]
  }

  # CLASS
  set end_class [expr {[string match *register $end_kind] && $end_pin eq "SI" ? "$end_kind scan input" : $end_kind}]
  if {[string match *register $end_kind] && $end_pin ne "SI" && $end_pin ne "D"} {
    set end_class "register $end_pin"
  }
  if {$start_kind eq "port"} {
    set port [get_full_name $start]
    regsub {\[.*$} $port {} group
    regsub {[0-9]+_} $group {N_} group
    set class "input $group to $end_class"
  } elseif {$end_kind eq "port"} {
    set class "$start_kind to output"
  } elseif {$start_kind eq "register" && $end_kind eq "register"} {
    set launch_branch [branch $launch]
    set capture_branch [branch $capture]
    if {[leaf $launch] eq [leaf $capture]} {
      set where "same leaf"
    } elseif {$launch_branch eq $capture_branch} {
      set where "same branch, other leaf"
    } elseif {$launch_branch eq "free" || $capture_branch eq "free"} {
      set where "free and gated branches"
    } else {
      set where "two gated branches"
    }
    set class "register to $end_class, $where"
  } else {
    set class "$start_kind to $end_class"
  }
  dict lappend classes $class [list $name $slack $skew]
  lappend rows [list $name $class [get_full_name $start] [get_full_name $end] $slack \
    [expr {$launch eq "" ? "-" : [format %.1f [get_property $launch arrival_min_rise]]}] \
    [expr {$capture eq "" ? "-" : [format %.1f [get_property $capture arrival_max_rise]]}]]
}

# SUMMARY
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# hold buffers by class, scope $scope, [llength $buffers] buffers"
puts $report [format "%-64s %6s %12s %12s" class buffers "mean skew" "max skew"]
foreach class [lsort [dict keys $classes]] {
  set items [dict get $classes $class]
  set skews [lsearch -all -inline -not -exact [lmap item $items {lindex $item 2}] ""]
  if {[llength $skews] > 0} {
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
    set max [format %.1f [tcl::mathfunc::max {*}$skews]]
  } else {
    set mean -
    set max -
  }
  puts $report [format "%-64s %6d %12s %12s" $class [llength $items] $mean $max]
}
puts $report ""
puts $report "buffer\tclass\tstart\tend\tslack\tlaunch clock\tcapture clock"
foreach row $rows {
  puts $report [join $row "\t"]
}
close $report
puts "hold classes: [llength $buffers] buffers in [dict size $classes] classes ($report_file)"
