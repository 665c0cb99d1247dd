foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NEW CELLS
# The cells that the ECO added are highlighted, and the picture spans them with a margin of 10 um.
set input [open $::env(IMAGE_CELLS)]
set names {}
foreach line [lrange [split [read $input] "\n"] 1 end] {
  if {$line ne ""} {
    lappend names [lindex [split $line "\t"] 0]
  }
}
close $input
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(IMAGE_DEF)"
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]
puts "eco1 image: [llength $names] cells within $area um"

save_image -width $::env(IMAGE_WIDTH) -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(IMAGE_PNG)
