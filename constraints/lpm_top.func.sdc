# CLOCKS
# aclk is clk divided by two outside the block, with its rising edges on every second clk rising edge. Both come
# from ports with their first rising edge at 0, so the two are timed as synchronous clocks.
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
create_clock -name aclk -period 1818 -waveform {0 909} [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift has its own mode, so scan_en is held low here and the scan muxes and clock-gate test pins stay on the functional path.
set_case_analysis 0 [get_ports scan_en]

# SLICE CONSTANTS
# Bit 3 of each slice's error target is tied to 0 inside the slice, because parity errors come only from
# targets 0 to 7. The slice's timing view has no arc to a tied output, so the constant is stated here.
set_case_analysis 0 [get_pins {u_slice*/err_target[3]}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# Chain 18 starts on clk flip-flops and ends on aclk ones, so scan_in[18] is a clk port and
# scan_out[18] an aclk port.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  if {$chain < 18} {
    lappend clk_scan_out "scan_out\[$chain\]"
  }
}

# CORE PORTS
set core_inputs [get_ports [list key*_valid key*_prefix* key*_tag* rst_n scan_en {*}$clk_scan_in]]
set_input_delay {*}$core -max 410 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [list key*_ready res* {*}$clk_scan_out]]
set_output_delay {*}$core -max 410 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-LITE, INTERRUPT AND ACLK CHAIN END
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
set aclk_inputs [get_ports aresetn]
set_input_delay {*}$axi -max 410 $aclk_inputs
set_input_delay {*}$axi -min 0 $aclk_inputs
set aclk_outputs [get_ports {irq scan_out[18]}]
set_output_delay {*}$axi -max 410 $aclk_outputs
set_output_delay {*}$axi -min 0 $aclk_outputs

# SCAN CHAINS
# A scan_in port reaches only scan data pins: SI of a top flip-flop, or a slice's scan_in pin, which reaches
# only SI inside the slice. With scan_en held at 0, SDFH's next state is !D whatever SI is (next_state in the
# kit's Liberty), and the equivalence check, which holds scan_en at 0, proves every register and output equal
# to the synthesized netlist, which has no scan path. The timer still times SI, because the SDFH view keeps
# one SI check without a when condition, which case analysis leaves on. The ports keep the shift period
# (10 ns, 11 clk cycles) rather than a false path, so they stay bounded and keep their hold check.
set_multicycle_path -setup 11 -from [get_ports $clk_scan_in]
set_multicycle_path -hold 10 -from [get_ports $clk_scan_in]

# Every scan_out leaves the layout through an AND with scan_en, so in this mode it is held at 0, as the RTL
# ties it, and needs no exception.
