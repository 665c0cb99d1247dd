# CLOCK
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is typical only, so its delays move 10% each way and its setup and hold times grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# TEST MODE
# Shift mode holds scan_en high, so every flip-flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port gets the 3 ns of the 10 ns shift cycle that the top's scan ports have outside. The clocks keep
# their edges in shift, so the minimum delays are those of functional mode (Emblica-LPM plan, Port budgets).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

set_input_delay {*}$core -min -25 [get_ports {key_valid key_prefix* key_tag*}]
set_input_delay {*}$core -min 35 [get_ports {upd_*}]
set_input_delay {*}$core -min 55 [get_ports {rb_word*}]
set_output_delay {*}$core -min 30 [get_ports key_ready]
set_output_delay {*}$core -min -15 [get_ports {res_*}]
