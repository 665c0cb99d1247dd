set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "CHECK FAILED: $message"
}

# LIBRARIES AND DATABASE
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# EMPTY MATCHES
# The timer only warns when a pattern in the constraints matches nothing, and the constraint then
# silently covers less. While the constraints are read, each query tries its patterns one by one and
# stops with an error at the first that is empty.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::checked_QUERY {*}$options $pattern]] == 0} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [::checked_QUERY {*}$args]
  }]
}
proc read_checked {sdc} {
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
}

# UNCONSTRAINED ENDPOINTS
# The flow's constraints come first and are judged alone. The other modes' files are read after, for
# their queries only.
read_checked [lindex $::env(CHECK_SDC) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
puts $report
if {[regexp -nocase {warning|unconstrained|unclocked} $report]} {
  fail "ports or endpoints without a timing constraint or clock (check_setup)"
}
foreach sdc [lrange $::env(CHECK_SDC) 1 end] {
  read_checked $sdc
}
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# MACROS
# Every macro is fixed inside the core on the manufacturing grid, overlaps no other macro, and keeps its
# pin edge upright, so no rotated orientation is legal.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has the rotated orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fail "the design has no supply nets"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_pins] <= 20} {
        puts "supply pin [$inst getName]/[$mterm getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins of instances are not on a net of their kind"
}

# VERDICT
if {[llength $failures] > 0} {
  error "[llength $failures] placement checks failed: [join $failures {; }]"
}
puts "placement checks passed"
