set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc skew_fail {message} {
  puts "clock skew: FAIL: $message"
  exit 1
}

# Clock pins of the registers that own the given pins; ports have no cell and are passed over.
proc register_clock_pins {pins} {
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

proc owner {pin} {
  set path [split [get_full_name $pin] /]
  return [expr {[llength $path] > 2 ? [lindex $path 0] : "top"}]
}

# BOUND
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  skew_fail "no clock clk in [setting FLAT_SDC]"
}
set period [get_property $clock period]
if {[info exists ::env(CLOCK_SKEW_PS)] && $::env(CLOCK_SKEW_PS) ne ""} {
  set bound $::env(CLOCK_SKEW_PS)
} else {
  set bound [expr {[setting CLOCK_SKEW_PCT] * $period / 100.0}]
}

# PORT REGISTERS
# Slice n captures key<n>_* straight from the ports and launches its results to the top's result registers,
# which launch res<n>_*.
set slices [lsort -integer [lmap port [get_ports -quiet key*_valid] {
  regsub {^key(\d+)_valid$} [get_full_name $port] {\1}
}]]
if {[llength $slices] == 0} {
  skew_fail "no key<n>_valid ports"
}
set groups {}
set port_groups {}
foreach n $slices {
  set key_ports [get_ports [list key${n}_valid key${n}_prefix* key${n}_tag*]]
  set capture [register_clock_pins [get_fanout -from $key_ports -flat -endpoints_only]]
  set block [lsort -unique [lmap pin $capture {owner $pin}]]
  if {[llength $block] != 1 || $block eq "top"} {
    skew_fail "key$n is captured in [join $block {, }], not in one block instance"
  }
  dict set groups "key$n capture $block" $capture
  lappend port_groups "key$n capture $block"

  set top_launch [register_clock_pins [get_fanin -to [get_ports res${n}_*] -flat -startpoints_only]]
  dict set groups "res$n launch top" $top_launch
  lappend port_groups "res$n launch top"

  set top_data [get_pins -of_objects [get_cells -of_objects $top_launch] \
    -filter "direction == input && is_register_clock == 0"]
  set slice_launch {}
  foreach pin [register_clock_pins [get_fanin -to $top_data -flat -startpoints_only]] {
    if {[owner $pin] eq $block} {
      lappend slice_launch $pin
    }
  }
  dict set groups "res$n launch $block" $slice_launch
}

# INSERTION DELAY
# The late arrival of the rising clock edge at each register, source latency included.
set lines [list [format "clock skew of %s, corner %s, clock clk, period %.1f ps, bound %.1f ps" $top $corner $period \
  $bound] [format "%-22s %9s %9s %9s %9s  %s" group registers min mean max "late insertion delay, ps"]]
set port_arrivals {}
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    skew_fail "no registers in group $group"
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      skew_fail "no clock arrival at [get_full_name $pin] ($arrival)"
    }
    lappend arrivals $arrival
    if {$group in $port_groups} {
      lappend port_arrivals [list $arrival [get_full_name $pin] $group]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-22s %9d %9.1f %9.1f %9.1f" $group [llength $pins] [tcl::mathfunc::min {*}$arrivals] $mean \
    [tcl::mathfunc::max {*}$arrivals]]
}

# SPREAD
# The top's port budgets take every key capture and result launch register at the same insertion delay.
set sorted [lsort -real -index 0 $port_arrivals]
lassign [lindex $sorted 0] earliest earliest_pin earliest_group
lassign [lindex $sorted end] latest latest_pin latest_group
set spread [expr {$latest - $earliest}]
lappend lines [format "spread at the top's port registers %.1f ps: %.1f at %s (%s), %.1f at %s (%s)" $spread \
  $earliest $earliest_pin $earliest_group $latest $latest_pin $latest_group]
# PAIRS ACROSS THE SLICE BOUNDARY
# The plan bounds the skew between registers that talk across a slice's edge: slice n's result launch
# registers and the top's res<n> registers.
if {![info exists ::env(CLOCK_SKEW_PAIR_PS)] || ![string is double -strict $::env(CLOCK_SKEW_PAIR_PS)]} {
  skew_fail "CLOCK_SKEW_PAIR_PS is not set to a number"
}
set pair_bound $::env(CLOCK_SKEW_PAIR_PS)
set pair_misses {}
foreach n $slices {
  set pair_groups [lsearch -all -inline -glob [dict keys $groups] "res$n launch *"]
  if {[llength $pair_groups] != 2} {
    skew_fail "res$n has [llength $pair_groups] launch groups, not the top's and its slice's"
  }
  set pair_arrivals {}
  foreach group $pair_groups {
    foreach pin [dict get $groups $group] {
      lappend pair_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set pair_spread [expr {[tcl::mathfunc::max {*}$pair_arrivals] - [tcl::mathfunc::min {*}$pair_arrivals]}]
  lappend lines [format "skew across the edge of slice %d (res%d launch, slice and top) %.1f ps, bound %.1f ps" \
    $n $n $pair_spread $pair_bound]
  if {$pair_spread > $pair_bound} {
    lappend pair_misses [format "res%d %.1f ps" $n $pair_spread]
  }
}

set failures {}
if {$spread > $bound} {
  lappend failures "spread [format %.1f $spread] ps over [format %.1f $bound] ps"
}
if {[llength $pair_misses] > 0} {
  lappend failures "across a slice's edge over [format %.1f $pair_bound] ps: [join $pair_misses {, }]"
}
set verdict [expr {[llength $failures] > 0 ? "FAIL: [join $failures {; }]" : "PASS"}]
lappend lines "CLOCK SKEW $verdict"

set report_file [setting CLOCK_SKEW_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "clock skew: $verdict: $corner ($report_file)"
if {[llength $failures] > 0} {
  exit 1
}
