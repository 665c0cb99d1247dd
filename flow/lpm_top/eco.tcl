# The flow sources this file inside a procedure, so what the procedures below share is global.
global block db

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

# PARASITICS
# Timing reads the extraction back from its SPEF, as the final report does.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_fill_eco.spef
set hold_before [sta::worst_slack_cmd min]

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
  return [$db findMaster $flavour]
}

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

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
utl::info FLW 951 [format "ECO: %d cells to SLVT; worst setup %.1f ps, worst hold %.1f ps" \
  $swapped [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$hold < $hold_before && $hold * 1e12 < $hold_floor} {
  utl::error FLW 952 [format "ECO: worst hold fell from %.1f to %.1f ps, below %.1f ps" \
    [expr {$hold_before * 1e12}] [expr {$hold * 1e12}] $hold_floor]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
