set split [lsearch -exact $argv --]
if {[llength $argv] < 4 || $split < 2} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR \[NAME=VALUE ..\] -- RTL_FILES.."
}
set level [lindex $argv 0]
set out [lindex $argv 1]
set overrides [lrange $argv 2 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
if {$level ni {lpm_slice lpm_top}} {
  error "unknown level $level"
}
file mkdir $out

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# LIBRARIES
# Slow corner only. The first flavour's time unit (ps) holds for the run, so the SRAM view comes last.
# SYNTH_VT may add SLVT, which the Vt mix limits to 32% of cells.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {LVT RVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vts $::env(SYNTH_VT)
}
foreach vt $vts {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flip-flops are plain DFFHQN, which the layout flow swaps for their SDFH scan twins. DFFHQx4, falling-edge,
# set/reset and latch cells have no such twin. Scan cells and clock gates come only from the RTL or the flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
foreach vt [lrange $vts 1 end] {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  set_dont_use [list DFF*_ASAP7_75t_$tag]
}

# DESIGN
set parameters {}
foreach override $overrides {
  lappend parameters -parameter $override
}
if {$level eq "lpm_top"} {
  read_rtl -top lpm_top -blackbox lpm_slice {*}$parameters $sources
  set_reset_inputs {rst_n aresetn}
} else {
  read_rtl -top $level {*}$parameters $sources
  set_reset_inputs {rst_n}
}

# Registers keep their RTL names and polarity, so that the sign-off proofs pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design

# Clock gates from the RTL stay, also where an enable is constant.
set gates [get_cells *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as reaching the
# registers at zero here. Without this the estimate of the tree comes off every output budget.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$level.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types > $out/design_rules.txt
