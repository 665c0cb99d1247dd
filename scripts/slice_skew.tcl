proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc fail {message} {
  puts "slice skew: FAIL: $message"
  exit 1
}

set block [setting SLICE_SKEW_BLOCK]
set corner [setting SLICE_SKEW_CORNER]
set liberty_files [setting SLICE_SKEW_LIBERTY]
set netlist [setting SLICE_SKEW_NETLIST]
set spef [setting SLICE_SKEW_SPEF]
set sdc_file [setting SLICE_SKEW_SDC]
set bound [setting SLICE_SKEW_PS]
if {![string is double -strict $bound]} {
  fail "SLICE_SKEW_PS is not a number: $bound"
}
foreach file [concat $liberty_files $netlist $spef $sdc_file] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# LIBRARIES AND NETLIST
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
if {[catch {link_design $block} message]} {
  fail "link of $block: $message"
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, because set_load in them changes the port nets after their
# parasitics, as in the flat timing.
if {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef

# CLOCK BRANCHES
# Each clock pin is traced back through buffers and inverters to the clock gate that drives it, or to the
# clock port, which makes it free. Nets already traced keep their branch.
proc branch_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set trail {}
  while {1} {
    if {$net eq ""} {
      fail "the clock of [get_full_name $pin] has no net"
    }
    set name [get_full_name $net]
    if {[dict exists $::net_branch $name]} {
      set branch [dict get $::net_branch $name]
      break
    }
    lappend trail $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0 && [get_ports -quiet -of_objects $net -filter "direction == input"] ne ""} {
      lappend ::clock_drivers {*}[lmap port [get_ports -of_objects $net] {get_full_name $port}]
      set branch free
      break
    }
    if {[llength $driver] != 1} {
      fail "clock net $name of [get_full_name $pin] has [llength $driver] drivers"
    }
    lappend ::clock_drivers [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set branch [get_full_name $cell]
      break
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      fail "the clock of [get_full_name $pin] passes [get_full_name $cell] ([get_property $cell ref_name])"
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  foreach name $trail {
    dict set ::net_branch $name $branch
  }
  return $branch
}

# CLOCK PINS
# all_registers takes the SRAMs as edge-triggered registers too, so they are told apart by their cell. A pin that
# clk does not reach still has an arrival from the port, so its clocks are checked as well.
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "no clock clk in $sdc_file"
}
set net_branch [dict create]
set clock_drivers {}
set sinks {}
foreach {kind pins} [list flip-flop [all_registers -edge_triggered -clock_pins] \
  latch [all_registers -level_sensitive -clock_pins]] {
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set sink_kind [expr {[get_property $cell is_memory] ? "SRAM" : $kind}]
    if {"clk" ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} {
      fail "no clock arrival at [get_full_name $pin] (clk does not reach it)"
    }
    set rise_late [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    foreach arrival [list $rise_late $rise_early] {
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrival at [get_full_name $pin] ($arrival)"
      }
    }
    lappend sinks [list [get_full_name $pin] $sink_kind [branch_of $pin] $rise_late $rise_early]
  }
}
foreach kind {flip-flop SRAM} {
  if {[lsearch -exact -index 1 $sinks $kind] < 0} {
    fail "no $kind clock pins in $block"
  }
}

# ANNOTATION
# Every driver on the clock network must carry parasitics, or the arrivals are those of bare wires.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set headers 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
    incr headers
    continue
  }
  if {[string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {$headers != 2} {
  fail "the annotation report has $headers of its 2 sections"
}
set bare {}
foreach name [lsort -unique $clock_drivers] {
  if {$name in $unannotated} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock drivers without parasitics: [join [lrange $bare 0 4] {, }]"
}

# FIGURES
proc spread {rows index} {
  set values [lmap row $rows {lindex $row $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc stats {rows index} {
  set values [lmap row $rows {lindex $row $index}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%9.1f %9.1f %9.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set registers [lsearch -all -inline -not -exact -index 1 $sinks SRAM]
set srams [lsearch -all -inline -exact -index 1 $sinks SRAM]
set lines [list [format "slice skew of %s, corner %s, clock clk, period %.1f ps, bound %.1f ps" $block $corner \
  [get_property $clock period] $bound] "netlist $netlist" "parasitics $spef"]
lappend lines [format "%-36s %10s %7s %5s %9s %9s %9s  %s" branch flip-flops latches SRAMs min mean max \
  "late rising arrival, ps"]
foreach branch [lsort -unique [lmap sink $sinks {lindex $sink 2}]] {
  set rows [lsearch -all -inline -exact -index 2 $sinks $branch]
  set counts [lmap kind {flip-flop latch SRAM} {llength [lsearch -all -exact -index 1 $rows $kind]}]
  lappend lines [format "%-36s %10d %7d %5d %s" $branch {*}$counts [stats $rows 3]]
}

foreach {title rows} [list "flip-flops and latches" $registers "SRAM clock pins" $srams "all together" $sinks] {
  lappend lines [format "%-23s %5d pins, late %s, spread %5.1f ps, early spread %5.1f ps" $title [llength $rows] \
    [stats $rows 3] [spread $rows 3] [spread $rows 4]]
}
set sorted [lsort -real -index 3 $sinks]
foreach {end row} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
  lassign $row pin kind branch late early
  lappend lines [format "%-8s %7.1f ps at %s (%s, %s)" $end $late $pin $kind $branch]
}

set skew [spread $sinks 3]
set passed [expr {$skew <= $bound}]
lappend lines [expr {$passed ? "SLICE SKEW PASS" : [format "SLICE SKEW FAIL: spread %.1f ps over %.1f ps" $skew $bound]}]

set report_file [setting SLICE_SKEW_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts [format "slice skew: %s: %s %s, spread %.1f ps over flip-flops, latches and SRAMs (%.1f ps over the\
  registers, %.1f ps over the SRAMs), bound %.1f ps (%s)" [expr {$passed ? "PASS" : "FAIL"}] $block $corner $skew \
  [spread $registers 3] [spread $srams 3] $bound $report_file]
if {!$passed} {
  exit 1
}
