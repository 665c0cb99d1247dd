# CLOCKS
# The tester drives clk and aclk at the same shift rate, edge-aligned, so the two stay synchronous.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift mode holds scan_en high, so every flip-flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# SLICE CONSTANTS
# Bit 3 of each slice's error target is tied to 0 inside the slice, because parity errors come only from
# targets 0 to 7. The slice's timing view has no arc to a tied output, so the constant is stated here.
set_case_analysis 0 [get_pins {u_slice*/err_target[3]}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester takes 3 ns of the 10 ns shift cycle on every port.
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
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [list key*_ready res* {*}$clk_scan_out]]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-LITE, INTERRUPT AND ACLK CHAIN END
set aclk_inputs [get_ports -filter "direction == input" {s_axi_* aresetn}]
set_input_delay {*}$axi -max 3000 $aclk_inputs
set_input_delay {*}$axi -min 0 $aclk_inputs
set aclk_outputs [get_ports -filter "direction == output" {s_axi_* irq scan_out[18]}]
set_output_delay {*}$axi -max 3000 $aclk_outputs
set_output_delay {*}$axi -min 0 $aclk_outputs
