set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc alignment_fail {message} {
  puts "clock alignment: FAIL: $message"
  exit 1
}

foreach name {clk aclk} {
  if {[get_clocks -quiet $name] eq ""} {
    alignment_fail "no clock $name in [setting FLAT_SDC]"
  }
}

# CROSSING SLACKS
# Worst setup and hold slack of the paths from each clock to the other, as sign-off times them (uncertainty
# and derates of the constraints included).
set lines [list "flat timing of $top, mode $mode, corner $corner, crossings between clk and aclk"]
set slack [dict create]
foreach {from to} {clk aclk aclk clk} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      alignment_fail "no $check path from $from to $to"
    }
    set path [lindex $paths 0]
    set value [get_property $path slack]
    if {![string is double -strict $value]} {
      alignment_fail "$check slack from $from to $to is not a number: $value"
    }
    dict set slack $from $check $value
    lappend lines [format "%-4s to %-4s %-5s slack %8.2f ps  %s -> %s" $from $to $check $value \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# ALLOWED OFFSET
# aclk arriving late at its pin delays the capture of clk-to-aclk paths and the launch of aclk-to-clk
# paths, so it uses up their hold and setup slack in turn. An early aclk does the opposite.
set lag [expr {min([dict get $slack clk hold], [dict get $slack aclk setup])}]
set lead [expr {min([dict get $slack clk setup], [dict get $slack aclk hold])}]
lappend lines [format "aclk may lag clk by %.2f ps and lead it by %.2f ps" $lag $lead]
set verdict [expr {$lag >= 0 && $lead >= 0 ? "PASS" : "FAIL"}]
lappend lines "CLOCK ALIGNMENT $verdict"

set report_file [setting FLAT_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts "clock alignment: $verdict: $top $mode $corner, aclk lag [format %.2f $lag] ps, lead [format %.2f $lead] ps\
  ($report_file)"
if {$verdict ne "PASS"} {
  exit 1
}
