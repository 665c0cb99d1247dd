proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "flat timing: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "flat timing: FAIL: $message"
  exit 1
}

set top [setting FLAT_TOP]
set block_master [setting FLAT_BLOCK]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set liberty_files [setting FLAT_LIBERTY]
set netlists [setting FLAT_NETLISTS]
set sdc_file [setting FLAT_SDC]
set top_spef [setting FLAT_SPEF]
set block_spef [setting FLAT_BLOCK_SPEF]
set openroad [expr {[info commands read_lef] ne ""}]
set lef_files [expr {$openroad ? [setting FLAT_LEFS] : {}}]
foreach file [concat $lef_files $liberty_files $netlists $sdc_file $top_spef $block_spef] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# LIBRARIES AND NETLISTS
foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
# OpenROAD keeps the block instances, which read_spef -path needs, only in a hierarchical link.
if {$openroad} {
  link_design -hier $top
} else {
  link_design $top
}

# OpenROAD names each copy of a block apart (lpm_slice, lpm_slice_u_slice1 and so on).
set blocks [lsort [lmap cell [get_cells -quiet -filter "is_hierarchical == 1 && ref_name =~ $block_master*" *] {
  get_full_name $cell
}]]
if {[llength $blocks] == 0} {
  fail "no instance of $block_master in $top"
}

# PARASITICS
read_spef $top_spef
foreach block $blocks {
  read_spef -path $block $block_spef
}

# CONSTRAINTS
# The layouts are routed, so the port budgets count from the built tree. Every SPEF is read again, in the same
# order, because set_load in the constraints changes the port nets after their parasitics, and the top's SPEF
# alone would cut the nets that cross into the blocks.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach block $blocks {
  read_spef -path $block $block_spef
}

# ANNOTATION
# Every driver whose net has a load must carry parasitics, in the top and in each block instance.
proc has_load {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing [dict create top 0]
set partial [dict create top 0]
foreach block $blocks {
  dict set missing $block 0
  dict set partial $block 0
}
set section ""
set headers 0
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "missing" : "partial"}]
    incr headers
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq ""} {
    fail "unparsed line in the annotation report: $line"
  }
  if {![has_load $name]} {
    continue
  }
  set owner [lindex [split $name /] 0]
  if {![dict exists $missing $owner] || [llength [split $name /]] < 3} {
    set owner top
  }
  dict incr $section $owner
}
if {$headers != 2} {
  fail "the annotation report has $headers of its 2 sections"
}

set flat_lines [list "netlists: $netlists" "parasitics: $top_spef, and $block_spef in [join $blocks {, }]"]
set unannotated 0
foreach owner [concat top $blocks] {
  if {$owner eq "top"} {
    set nets [llength [get_nets -quiet *]]
  } else {
    set nets [llength [get_nets -quiet $owner/*]]
  }
  set line [format "annotation %-10s %7d nets, %d loaded drivers without parasitics, %d partly" $owner $nets \
    [dict get $missing $owner] [dict get $partial $owner]]
  lappend flat_lines $line
  puts $line
  incr unannotated [expr {[dict get $missing $owner] + [dict get $partial $owner]}]
  if {$owner ne "top" && $nets == 0} {
    fail "$owner has no nets"
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded drivers lack parasitics"
}

if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# SLACK
set figures {}
foreach {check side} {setup max hold min} {
  with_output_to_variable out [list report_worst_slack -$side -digits 2]
  if {![regexp "worst slack $side (\\S+)" $out -> wns]} {
    fail "no worst $check slack in: [string trim $out]"
  }
  with_output_to_variable out [list report_tns -$side -digits 2]
  if {![regexp "tns $side (\\S+)" $out -> tns]} {
    fail "no $check TNS in: [string trim $out]"
  }
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "$check slack is not a number: $wns, $tns"
  }
  dict set figures $check [list $wns $tns]
  lappend flat_lines [format "%s wns %.2f ps tns %.2f ps" $check $wns $tns]
}

# WORST PATHS
foreach side {max min} {
  with_output_to_variable out \
    [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end]
  if {![regexp {Endpoint} $out]} {
    fail "no $side path report: [string trim $out]"
  }
  lappend flat_lines $out
}

set failed {}
dict for {check values} $figures {
  if {[lindex $values 0] < 0} {
    lappend failed "$check wns [lindex $values 0] ps"
  }
}
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set report_file [setting FLAT_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "flat timing of $top, mode $mode, corner $corner"
puts $report [join $flat_lines "\n"]
puts $report "FLAT TIMING $verdict[expr {[llength $failed] ? ": negative slack, [join $failed {, }]" : ""}]"
close $report
puts "flat timing: $verdict: $top $mode $corner, setup wns [lindex [dict get $figures setup] 0] ps,\
  hold wns [lindex [dict get $figures hold] 0] ps ($report_file)"
if {[llength $failed] > 0} {
  exit 1
}
