# The flow sources this file inside a procedure, so what the procedures below share is global.
global block db elements latency_table setup_limit clock_slew_limit derate_ratio

# ROUTED-DATABASE ECO
# Runs after the fill step has copied the routed database, with that database loaded. The last setup
# misses after detailed routing lie on paths that met at global route, such as the counters' carry
# chains, which also carry the crossings' hold buffers. Their logic cells move to the SLVT flavour of
# the same cell: the footprint and pins are the same, so no cell moves and no wire changes. Flip-flops,
# clock cells, hold buffers and the reset tree keep their flavour, since a faster hold buffer or
# register would spend the hold margin that the router left.
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)      ;# ps, applies only if the ECO lowers the worst hold slack

# CELLS NOT TO USE
# The step swaps cells by name, which the list does not steer, so each new master is looked up through
# usable_master, which refuses the listed ones.
set_dont_use $::env(DONT_USE_CELLS)

proc usable_master {name} {
  global db
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return NULL
    }
  }
  return [$db findMaster $name]
}

# PARASITICS
# Timing reads the extraction back from its SPEF, as the final report does.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_fill_eco.spef
set hold_before [sta::worst_slack_cmd min]

# CLOCK TRIM AT THE PORT REGISTERS
# The port budgets take the slices' key capture and result launch registers and the top's result
# registers at one insertion delay, and the project's skew check bounds their spread at 5% of the
# clock. The tree builder balances the slices' clock pins on estimated wires: after routing they
# spread by up to 36 ps at SS, the north slices' long feeds being the latest, and the result
# registers' leaves come out up to 40 ps before the slices' registers. Each slice's clock pin has a
# buffer of its own, and the result registers a few leaf buffers. The step moves these (or, once one
# has no flavour left, the tree buffer that drives it) between the SLVT, LVT and RVT flavours of the
# same cell, which keeps footprint, pins and wires, one at a time, while that narrows the larger of
# the spreads at SS and FF and keeps the worst hold slack at or above the floor and the worst setup
# slack at or above zero (each, or where it stood before the step, if that was lower). The insertion delay
# inside a slice comes from its views, by the slew at its clock pin (flow/lpm_slice/views.tcl).
proc read_port_latency {file} {
  set table {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^port_latency\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> transition min mean max]} {
      lappend table [list $transition $min $max]
    }
  }
  close $input
  if {[llength $table] < 2} {
    utl::error FLW 953 "clock trim: no port latency table in $file"
  }
  return [lsort -real -index 0 $table]
}

# {min max} insertion delay inside a slice at the given clock pin slew (ps), linear between rows.
proc slice_latency {table slew} {
  set lower [lindex $table 0]
  foreach row [lrange $table 1 end] {
    if {$slew <= [lindex $row 0] || $row eq [lindex $table end]} {
      lassign $lower t0 min0 max0
      lassign $row t1 min1 max1
      set f [expr {($slew - $t0) / double($t1 - $t0)}]
      return [list [expr {$min0 + $f * ($min1 - $min0)}] [expr {$max0 + $f * ($max1 - $max0)}]]
    }
    set lower $row
  }
}

proc pin_driver {pin} {
  global block
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [$block findInst [get_full_name [get_cells -of_objects $driver]]]
}

# Elements of the spread: {kind name inst clock_pins}; slices count their port registers' range.
proc trim_elements {} {
  set elements {}
  foreach cell [get_cells -filter "ref_name == lpm_slice" *] {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    lappend elements [list slice [get_full_name $cell] [pin_driver $pin] $pin]
  }
  set result_clock_pins {}
  foreach pin [get_fanin -to [get_ports res*] -flat -startpoints_only] {
    if {[catch {get_cells -quiet -of_objects $pin} cells]} {
      continue
    }
    foreach cell $cells {
      lappend result_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  set leaves {}
  foreach pin [lsort -unique $result_clock_pins] {
    set inst [pin_driver $pin]
    dict lappend leaves [expr {$inst eq "" ? "" : [$inst getName]}] $pin
  }
  dict for {name pins} $leaves {
    set inst [expr {$name eq "" ? "" : [[ord::get_db_block] findInst $name]}]
    lappend elements [list result $name $inst $pins]
  }
  return $elements
}

# Spread at the port registers at one corner: {spread latest earliest spread_of_centres ranges},
# where ranges holds {late early element} for each element. Both corners are loaded, and a pin's
# arrival and slew properties give the slow corner's as their maximum and the fast corner's as their
# minimum. The fast corner's late arrival is its early one scaled by the ratio of the late and early
# derates of the constraints, which apply to every cell and net of the tree.
proc corner_spread {elements table corner} {
  global derate_ratio
  set ranges {}
  foreach element $elements {
    lassign $element kind name inst pins
    set element_late -1e9
    set element_early 1e9
    foreach pin $pins {
      if {$corner eq "slow"} {
        set arrival [expr {[get_property $pin arrival_max_rise]}]
        set slew [get_property $pin slew_max_rise]
      } else {
        set arrival [expr {[get_property $pin arrival_min_rise] * $derate_ratio}]
        set slew [get_property $pin slew_min_rise]
      }
      if {$kind eq "slice"} {
        lassign [slice_latency $table $slew] min max
        set early [expr {$arrival + $min}]
        set late [expr {$arrival + $max}]
      } else {
        set early $arrival
        set late $arrival
      }
      set element_late [expr {max($element_late, $late)}]
      set element_early [expr {min($element_early, $early)}]
    }
    lappend ranges [list $element_late $element_early $element]
  }
  set latest [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 0}]]
  set earliest [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 1}]]
  # Sum of squared distances of the elements' centres from their mean: it breaks ties between moves.
  set centres [lmap range $ranges {expr {([lindex $range 0] + [lindex $range 1]) / 2.0}}]
  set mean [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  set squares 0.0
  foreach centre $centres {
    set squares [expr {$squares + ($centre - $mean) ** 2}]
  }
  return [list [expr {$latest - $earliest}] $latest $earliest $squares $ranges]
}

# The spread that the trim narrows is the larger of the two corners', with the extremes and the
# ranges of that corner; the skew bound holds at SS and at FF alike.
proc trim_spread {elements tables} {
  set slow [corner_spread $elements [dict get $tables slow] slow]
  set fast [corner_spread $elements [dict get $tables fast] fast]
  return [expr {[lindex $fast 0] > [lindex $slow 0] ? $fast : $slow}]
}

proc corner_spreads {elements tables} {
  return [list [lindex [corner_spread $elements [dict get $tables slow] slow] 0] \
    [lindex [corner_spread $elements [dict get $tables fast] fast] 0]]
}

# The same cell one flavour faster (-1) or slower (+1), or "" where there is none.
proc flavour_step {inst direction} {
  global db
  if {$inst eq "" || [$inst isDoNotTouch]} {
    return ""
  }
  set order {SL L R}
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next [usable_master "$stem[lindex $order $index]"]
  return [expr {$next eq "NULL" ? "" : $next}]
}

# Worst slew at the clock pins that a clock buffer drives, at SS (ps). Sign-off holds clock pins to
# 60 ps at TT; an RVT leaf with 59 loads put 44 pins of the narrow top at 65 ps at TT (74 ps at SS in
# the layout step's timing, a ratio of 0.88), so a move may not leave a buffer's loads above 64 ps at
# SS (about 56 ps at TT) unless it lowers their slew. The clock pins are those at the end of the tree
# below the buffer: a slower buffer also slows the edges of the leaves that it drives.
set clock_slew_limit 64.0
proc clock_load_slew {inst {depth 0}} {
  set driver [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
    # through the clock buffers below, to the clock pins at the end of the tree
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$depth < 6 && [string match clkbuf* $cell]} {
      set worst [expr {max($worst, [clock_load_slew [[ord::get_db_block] findInst $cell] [expr {$depth + 1}]])}]
    }
  }
  return $worst
}

# The slices' tables at FF stand beside those at SS.
set fast_latency [regsub {_ss\.port_latency$} $::env(SLICE_PORT_LATENCY) {_ff.port_latency}]
if {$fast_latency eq $::env(SLICE_PORT_LATENCY)} {
  utl::error FLW 966 "clock trim: no FF table beside $::env(SLICE_PORT_LATENCY)"
}
set latency_table [dict create slow [read_port_latency $::env(SLICE_PORT_LATENCY)] \
  fast [read_port_latency $fast_latency]]

# late and early derates of every cell and net, from the constraints
set derates {}
set sdc [open $::env(FUNC_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> \
      kind value type]} {
    dict set derates $kind $type $value
  }
}
close $sdc
foreach kind {early late} {
  foreach type {cell_delay net_delay} {
    if {![dict exists $derates $kind $type]} {
      utl::error FLW 967 "clock trim: no $kind $type derate for all cells and nets in $::env(FUNC_SDC)"
    }
  }
  if {[dict get $derates $kind cell_delay] != [dict get $derates $kind net_delay]} {
    utl::error FLW 968 "clock trim: the $kind cell and net derates differ in $::env(FUNC_SDC)"
  }
}
set derate_ratio [expr {double([dict get $derates late cell_delay]) / [dict get $derates early cell_delay]}]

set elements [trim_elements]
lassign [trim_spread $elements $latency_table] spread
set spread_before $spread
lassign [corner_spreads $elements $latency_table] slow_before fast_before
utl::info FLW 954 [format "clock trim: %d slices and %d leaves of result registers, spread %.1f ps at SS and %.1f ps at FF" \
  [llength [lsearch -all -index 0 $elements slice]] [llength [lsearch -all -index 0 $elements result]] \
  $slow_before $fast_before]
set setup_limit [expr {min([sta::worst_slack_cmd max], 0.0)}]
set hold_limit [expr {min([sta::worst_slack_cmd min], $hold_floor * 1e-12)}]
# Each move tries the three latest elements one flavour faster and the three earliest one slower, and
# takes the trial with the smallest spread; a trial that leaves the spread where it was (within 0.1
# ps) counts if it draws the elements closer together, since two elements often share an extreme.
for {set move 1} {$move <= 40} {incr move} {
  lassign [trim_spread $elements $latency_table] spread latest earliest squares ranges
  set trials {}
  foreach range [lrange [lsort -real -decreasing -index 0 $ranges] 0 2] {
    lappend trials [lindex $range 2] -1 [expr {[lindex $range 0] > $latest - 1.0}]
  }
  foreach range [lrange [lsort -real -increasing -index 1 $ranges] 0 2] {
    lappend trials [lindex $range 2] 1 [expr {[lindex $range 1] < $earliest + 1.0}]
  }
  set best ""
  foreach {element direction extreme} $trials {
    # the element's own buffer, or where that has no flavour left or its move would raise its clock
    # pins' slew past the limit, the buffer that drives it
    set leaf [lindex $element 2]
    set candidates {}
    if {[flavour_step $leaf $direction] ne ""} {
      lappend candidates $leaf
    }
    if {$leaf ne ""} {
      set parent [pin_driver [get_pins [$leaf getName]/A]]
      if {$parent ne "" && [string match clkbuf* [$parent getName]]} {
        lappend candidates $parent
      }
    }
    foreach inst $candidates {
      set next [flavour_step $inst $direction]
      if {$next eq ""} {
        continue
      }
      set old [$inst getMaster]
      set slew_before [clock_load_slew $inst]
      $inst swapMaster $next
      lassign [trim_spread $elements $latency_table] trial - - trial_squares
      set setup [sta::worst_slack_cmd max]
      set hold [sta::worst_slack_cmd min]
      set slew [clock_load_slew $inst]
      $inst swapMaster $old
      set slew_ok [expr {$slew <= $clock_slew_limit || $slew <= $slew_before}]
      set hold_ok [expr {$hold >= $hold_limit}]
      set setup_ok [expr {$setup >= $setup_limit}]
      set better [expr {$trial < $spread - 0.5 || \
        ($extreme && $trial < $spread + 0.1 && $trial_squares < $squares - 1.0)}]
      utl::info FLW 957 [format "clock trim: try %s to %s: spread %.1f ps, setup %.1f ps, hold %.1f ps, slew %.1f ps" \
        [$inst getName] [$next getName] $trial [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew]
      if {$better && $hold_ok && $setup_ok && $slew_ok && ($best eq "" || $trial < [lindex $best 0] ||
          ($trial == [lindex $best 0] && $trial_squares < [lindex $best 3]))} {
        set best [list $trial $inst $next $trial_squares]
      }
      # the driving buffer is tried only where the element's own move is barred by slew
      if {$inst eq $leaf && $slew_ok} {
        break
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best trial inst next
  set from [[$inst getMaster] getName]
  $inst swapMaster $next
  utl::info FLW 955 [format "clock trim: %s %s to %s, spread %.1f to %.1f ps" [$inst getName] $from \
    [$next getName] $spread $trial]
}
lassign [trim_spread $elements $latency_table] spread latest earliest
lassign [corner_spreads $elements $latency_table] slow_after fast_after
utl::info FLW 956 [format "clock trim: spread %.1f ps at SS (from %.1f) and %.1f ps at FF (from %.1f), latest %.1f, earliest %.1f" \
  $slow_after $slow_before $fast_after $fast_before $latest $earliest]

# CLOCK SLEW
# A leaf that the tree builder sized for many loads can leave its clock pins over the bound by itself:
# the narrow top's 59-load BUFx24 leaf put its registers at 69 ps at SS. Each clock buffer whose
# clock pins (at the end of the tree below it) are over the bound goes one flavour faster, as long
# as hold and setup stay at their floors and the port registers' spread does not grow by more than
# 0.5 ps.
set fixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_* $name]} {
    continue
  }
  set slew_before [clock_load_slew $inst]
  if {$slew_before <= $clock_slew_limit} {
    continue
  }
  set next [flavour_step $inst -1]
  if {$next eq ""} {
    utl::warn FLW 964 [format "clock slew: %s at %.1f ps has no faster flavour" $name $slew_before]
    continue
  }
  set old [$inst getMaster]
  $inst swapMaster $next
  set slew [clock_load_slew $inst]
  set hold [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  set trial [lindex [trim_spread $elements $latency_table] 0]
  if {$slew < $slew_before && $hold >= $hold_limit && $setup >= $setup_limit && $trial <= $spread + 0.5} {
    utl::info FLW 963 [format "clock slew: %s %s to %s, clock pins %.1f to %.1f ps at SS" $name \
      [$old getName] [$next getName] $slew_before $slew]
    set spread [expr {max($spread, $trial)}]
    incr fixed
  } else {
    $inst swapMaster $old
    utl::warn FLW 965 [format "clock slew: %s stays at %.1f ps (%s gave %.1f ps, hold %.1f, setup %.1f, spread %.1f)" \
      $name $slew_before [$next getName] $slew [expr {$hold * 1e12}] [expr {$setup * 1e12}] $trial]
  }
}

proc slvt_master {inst} {
  global db
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} flavour]} {
    return ""
  }
  set name [$inst getName]
  if {[regexp {^(hold|clkbuf|clkload|reset_tree|aclk_delay)} $name] || \
      [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [$inst isDoNotTouch]} {
    return ""
  }
  return [usable_master $flavour]
}

# SLVT RECOVERY
# Repair picks SLVT wherever it helps, and one build of the base top came out with 32.6% of its cells
# SLVT against the plan's 32%. SLVT logic cells whose outputs keep at least 60 ps of setup slack at SS
# move to the LVT flavour of the same cell, the most slack first, until SLVT is a quarter of the cells
# (fill, tap and decap cells aside), all at once; the setup swap below then takes back the cells of any
# path that falls under the margin. A slower cell only adds hold slack.
set recover_slack 60.0
set recover_share 0.25
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAP|FILL|DECAP)} $master]} {
    continue
  }
  incr cells
  if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
    continue
  }
  incr slvt
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [regexp {^(clkbuf|clkload|reset_tree|aclk_delay|scan_enable_tree)} $name] || \
      [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set lvt [usable_master "${stem}L"]
  if {$worst ne "" && $worst >= $recover_slack && $lvt ne "NULL"} {
    lappend candidates [list $worst $inst $lvt]
  }
}
set excess [expr {$slvt - int($recover_share * $cells)}]
set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$recovered >= $excess} {
    break
  }
  lassign $candidate worst inst lvt
  $inst swapMaster $lvt
  incr recovered
}
utl::info FLW 962 [format "ECO: %d of %d cells SLVT; %d with %.0f ps of setup slack or more to LVT; worst setup %.1f ps" \
  $slvt $cells $recovered $recover_slack [expr {[sta::worst_slack_cmd max] * 1e12}]]

# SWAP
# Each round takes the cells of every path below the margin at the slow corner, worst first.
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {![regsub {/[^/]+$} [get_full_name $pin] {} name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [slvt_master $inst]
      if {$master ne "" && $master ne "NULL"} {
        $inst swapMaster $master
        incr changed
      }
    }
  }
  utl::info FLW 950 [format "ECO round %d: %d paths below %.0f ps, %d cells to SLVT" \
    $round [llength $paths] $margin $changed]
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}

# HOLD BY FLAVOUR
# Detailed routing can take hold slack that the global route's repair left: on one build the aclk
# crossing from the error log to the read data register lost 24 ps from global route to the routed
# database and missed hold at SS by 13 ps. Each round takes every path below the floor, at either
# corner, and moves one logic cell or hold buffer of each to the next slower flavour of the same
# cell (SLVT to LVT to RVT; same footprint and wires): the one with the most setup slack through its
# output, and only if that slack is at least the setup margin and 20 ps more, so that setup keeps
# the margin after the step.
proc slower_candidate {pin} {
  global block db
  if {![regsub {/[^/]+$} [get_full_name $pin] {} name]} {
    return ""
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|reset_tree|aclk_delay|scan_enable_tree)} $name] || \
      [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
    return ""
  }
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] || $flavour eq "R"} {
    return ""
  }
  set next [usable_master "$stem[lindex $order [expr {[lsearch $order $flavour] + 1}]]"]
  return [expr {$next eq "NULL" ? "" : [list $inst $next]}]
}

# A path with no such cell (one RVT gate between two registers) gets the leaf buffer of its capture
# clock one flavour faster or that of its launch clock one flavour slower, or else the buffer that
# drives that leaf, the first that raises the worst hold slack without taking setup below its floor,
# widening the port registers' spread or raising a clock pin's slew past the limit.
proc register_clock_driver {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {$cells eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  set driver [pin_driver $clock_pin]
  return [expr {$driver ne "" && [string match clkbuf* [$driver getName]] ? $driver : ""}]
}

proc hold_clock_move {pins} {
  global elements latency_table setup_limit clock_slew_limit
  set hold_now [sta::worst_slack_cmd min]
  set spread_now [lindex [trim_spread $elements $latency_table] 0]
  # A path's pins run from its endpoint back through the launching register to the clock source.
  set launch ""
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin is_register_clock]} {
      set launch $pin
      break
    }
  }
  # the leaf buffer of each clock, then the buffer that drives that leaf
  set moves {}
  foreach {pin direction} [list [lindex $pins 0] -1 $launch 1] {
    if {$pin eq ""} {
      continue
    }
    set leaf [register_clock_driver $pin]
    if {$leaf eq ""} {
      continue
    }
    lappend moves $leaf $direction
    set parent [pin_driver [get_pins [$leaf getName]/A]]
    if {$parent ne "" && [string match clkbuf* [$parent getName]]} {
      lappend moves $parent $direction
    }
  }
  foreach {inst direction} $moves {
    set next [flavour_step $inst $direction]
    if {$next eq ""} {
      continue
    }
    set old [$inst getMaster]
    set slew_before [clock_load_slew $inst]
    $inst swapMaster $next
    set hold [sta::worst_slack_cmd min]
    set setup [sta::worst_slack_cmd max]
    set spread [lindex [trim_spread $elements $latency_table] 0]
    set slew [clock_load_slew $inst]
    utl::info FLW 961 [format "ECO hold: try clock buffer %s to %s: worst hold %.1f ps, setup %.1f ps, spread %.1f ps, slew %.1f ps" \
      [$inst getName] [$next getName] [expr {$hold * 1e12}] [expr {$setup * 1e12}] $spread $slew]
    if {$hold > $hold_now + 0.5e-12 && $setup >= $setup_limit && $spread <= $spread_now + 0.5 && \
        ($slew <= $clock_slew_limit || $slew <= $slew_before)} {
      utl::info FLW 960 [format "ECO hold: clock buffer %s %s to %s, worst hold %.1f to %.1f ps" [$inst getName] \
        [$old getName] [$next getName] [expr {$hold_now * 1e12}] [expr {$hold * 1e12}]]
      return 1
    }
    $inst swapMaster $old
  }
  return 0
}

set setup_limit [expr {min([sta::worst_slack_cmd max], 0.0)}]
set slowed 0
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_floor]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path_end $paths {
    set best ""
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set candidate [slower_candidate $pin]
      if {$candidate eq ""} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {[string is double -strict $setup_slack] && $setup_slack >= $margin + 20.0 && \
          ($best eq "" || $setup_slack > [lindex $best 2])} {
        set best [list {*}$candidate $setup_slack]
      }
    }
    if {$best ne ""} {
      lassign $best inst next
      $inst swapMaster $next
      incr changed
    } elseif {[hold_clock_move [[$path_end path] pins]]} {
      incr changed
    }
  }
  utl::info FLW 958 [format "ECO hold round %d: %d paths below %.0f ps, %d cells one flavour slower" \
    $round [llength $paths] $hold_floor $changed]
  incr slowed $changed
  if {$changed == 0} {
    break
  }
}
utl::info FLW 959 [format "ECO: %d cells slower for hold" $slowed]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
utl::info FLW 951 [format "ECO: %d cells to SLVT; worst setup %.1f ps, worst hold %.1f ps" \
  $swapped [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$hold < $hold_before && $hold * 1e12 < $hold_floor} {
  utl::error FLW 952 [format "ECO: worst hold fell from %.1f to %.1f ps, below %.1f ps" \
    [expr {$hold_before * 1e12}] [expr {$hold * 1e12}] $hold_floor]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
