# Earliest data arrival that the top gives each slice input, and the hold requirement that it sets at each
# slice output, both counted from the slice's mean register clock arrival, with both levels timed as one design.
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc budget_fail {message} {
  puts "port budgets: FAIL: $message"
  exit 1
}

set report_file [setting BUDGET_REPORT]
set uncertainty 8.0

proc port_group {port} {
  regsub {\[.*$} $port {} name
  switch -glob -- $name {
    key_ready {return key_ready}
    key_* {return key}
    upd_* {return upd}
    rb_word {return rb_word}
    rb_* - err_* {return strip_outputs}
    res_* {return res}
    rst_n - scan_en - scan_in {return raw_inputs}
    scan_out {return scan_out}
    default {return other}
  }
}

proc min_arrival {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

# REFERENCE
# The constraints count port delays from the register nearest the mean arrival; the mean stands in for it.
set results [dict create]
foreach block $blocks {
  set arrivals {}
  foreach pin [get_pins -quiet $block/*/CLK -filter "is_register_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} {
    budget_fail "no register clock arrivals in $block"
  }
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set references $block $reference

  # PORTS
  foreach hier_pin [get_pins -quiet $block/*] {
    set port [lindex [split [get_full_name $hier_pin] /] end]
    set group [port_group $port]
    if {$port eq "clk" || $group eq "other"} {
      continue
    }
    set direction [get_property $hier_pin direction]
    if {$direction eq "input"} {
      set net [get_nets -quiet "$block/$port"]
    } else {
      set net [get_nets -quiet -of_objects $hier_pin]
    }
    if {$net eq ""} {
      continue
    }
    set leaves [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    set inside [lsearch -all -inline -glob [lmap pin $leaves {get_full_name $pin}] "$block/*"]
    set outside [lsearch -all -inline -not -glob [lmap pin $leaves {get_full_name $pin}] "u_slice*"]
    if {$direction eq "input"} {
      set loads [lmap name $inside {get_pins $name}]
      set loads [lsearch -all -inline -not -exact [lmap pin $loads {
        expr {[get_property $pin direction] eq "input" ? $pin : ""}
      }] ""]
      set earliest ""
      foreach pin $loads {
        set value [min_arrival $pin]
        if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
          set earliest $value
        }
      }
      if {$earliest eq ""} {
        continue
      }
      dict lappend results "input $group" [list [expr {$earliest - $reference}] "$block/$port"]
    } else {
      foreach name $outside {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set arrival [min_arrival $pin]
        set ends [find_timing_paths -path_delay min -through $pin]
        if {$arrival eq "" || [llength $ends] == 0} {
          continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set available [expr {$slack - $arrival + $reference + $uncertainty}]
        dict lappend results "output $group" [list $available "$block/$port"]
      }
    }
  }
}

# REPORT
if {[dict size $results] == 0} {
  budget_fail "no slice port was timed"
}
set lines [list "port budgets of $block_master in $top at corner $corner, from the mean register clock arrival of each copy"]
dict for {block reference} $references {
  lappend lines [format "mean register clock arrival %-10s %.1f ps" $block $reference]
}
lappend lines [format "%-24s %6s %10s %10s  %s" group ports earliest median "port with the earliest"]
foreach group [lsort [dict keys $results]] {
  set items [lsort -real -index 0 [dict get $results $group]]
  set median [lindex $items [expr {[llength $items] / 2}] 0]
  lappend lines [format "%-24s %6d %10.1f %10.1f  %s" $group [llength $items] [lindex $items 0 0] $median \
    [lindex $items 0 1]]
}
lappend lines "input: earliest data arrival at the slice pin less the reference, the largest minimum input delay the top allows"
lappend lines "output: the largest minimum output delay that keeps the top's hold slack at or above 0"
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
