set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  utl::error FLW 10 "no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. SDFH has no pin-compatible
# footprint, so the cell is rebuilt under its old name. SI takes the flop's own D
# until the chains are stitched after the first placement.
set swapped 0
set left_over {}
set record [open "$::env(RESULTS_DIR)/scan_swap.tsv" w]
puts $record "# flip-flops that the scan swap placed, written by flow/common/scan_swap.tcl"
puts $record "instance\tflip-flop\tscan flip-flop"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDFL)} $master_name]} {
      lappend left_over "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no scan flip-flop SDFHx${drive}_ASAP7_75t_$vt in the libraries"
  }

  set name [$inst getName]
  if {[[$inst findITerm D] getNet] eq "NULL"} {
    utl::error FLW 13 "flip-flop $name has no data input"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  puts $record "$name\t$master_name\t[$scan_master getName]"
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [dict get $nets D]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

close $record
if {[llength $left_over] > 0} {
  utl::error FLW 12 "flip-flops without a scan twin: [join [lrange $left_over 0 9] {, }]"
}
puts "scan swap: $swapped flip-flops replaced by SDFH"
