set db [ord::get_db]
set block [ord::get_db_block]
set tree_master [$db findMaster "BUFx4_ASAP7_75t_L"]

# Splits placed objects {x y object} into groups of at most limit whose box spans at most span (DBU,
# half its perimeter), cutting the longer side so that the groups come out about equal.
proc split_by_location {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $cut end] $limit $span]]
}

# EARLIER TREE
# The chains are stitched on a first placement, and the final global placement moves the flip-flops
# far from the groups of that tree (a leaf drove loads 90 um apart). So the tree is taken down and
# built again on the present places; its root net is the one that fed the old tree.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set old_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    lappend old_buffers $inst
  }
}
foreach inst $old_buffers {
  set input_net [[$inst findITerm A] getNet]
  if {![string match scan_enable_tree_* [$input_net getName]]} {
    set enable_net $input_net
  }
}
foreach inst $old_buffers {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_enable_tree_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $enable_net
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength $old_buffers] > 0} {
  puts "scan enable tree: [llength $old_buffers] buffers of the earlier placement removed"
}

# NEW TREE
# Buffers are placed at the centre of each group of loads, 24 loads to a leaf and 12 above, and a
# leaf's group spans at most 120 um (half the perimeter of its box). A load is taken where its pin
# is: for a hardened block that is its edge, not its centre. Taken at a slice's centre, a top leaf
# came out with a 250 um net whose far-end slew sign-off put over the limit at SS.
# The buffers are dont_touch so that the placer's buffer removal keeps them.
set span [expr {120 * [$block getDbUnitsPerMicron]}]
set items {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set limit 24
set level 0
set tree_buffers {}
while {[llength $items] > 12} {
  set next {}
  set group 0
  foreach cluster [split_by_location $items $limit $span] {
    # A net must not share its buffer's name: SPEF keeps one name map for both, and the
    # net would lose its parasitics.
    set name "scan_enable_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $tree_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $name
    lappend next [list $x $y [$buffer findITerm A]]
    incr group
  }
  puts "scan enable tree level $level: $group buffers"
  set items $next
  # Above the leaves only the count bounds a group, or the levels would never come down to 12.
  set limit 12
  set span [expr {1 << 40}]
  incr level
}
foreach item $items {
  set iterm [lindex $item 2]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
set_dont_touch $tree_buffers

# New cells get their supplies
global_connect
