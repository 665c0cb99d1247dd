# The flow sources this file inside a procedure, so what the later hook reads is global.
global slice_clock_pins

# SLICE CLOCK PINS
# The tree builder makes the tree of the top's own registers alone. The slices' clock pins come off
# the clock net here and hang on the designed trunk after the tree is built (flow/lpm_top/post_cts.tcl).
set block [ord::get_db_block]
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_slice\d+$} [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
    utl::error FLW 950 "[$inst getName]/clk is not on the clk port's net"
  }
  $iterm disconnect
  lappend slice_clock_pins [$inst getName]
}
if {[llength $slice_clock_pins] != 8} {
  utl::error FLW 951 "found [llength $slice_clock_pins] slice clock pins, not 8"
}
utl::info FLW 952 "slice clock pins off the clock net for the tree builder: $slice_clock_pins"
