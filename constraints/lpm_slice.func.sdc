# CLOCK
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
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
# Shift has its own mode, so scan_en is held low here and the scan muxes and clock-gate test pins stay on the functional path.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each maximum delay is the share of the cycle that the top spends outside the slice, counted from the mean clock
# arrival at the slice registers. Top wire is taken at 0.6 ps/um (M7 with BUFx4 repeaters at SS, derated), and a
# port buffer at 40 ps. Each minimum delay is the earliest arrival (inputs) or the hold requirement (outputs) that
# either revision of the top gives the port group at FF, less 10 ps (Emblica-LPM plan, Port budgets).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# KEYS
# 410 ps before the top port, its buffer and up to 175 um of top wire come to 560 ps, both ways. Keys come
# straight from the top's ports and reach some slices before their registers' clock.
set key_inputs [get_ports {key_valid key_prefix* key_tag*}]
set_input_delay {*}$core -max 560 $key_inputs
set_input_delay {*}$core -min -25 $key_inputs
set_output_delay {*}$core -max 560 [get_ports key_ready]
set_output_delay {*}$core -min 30 [get_ports key_ready]

# RESULTS
# Up to 300 um to the top result register and counter below the slice, with their setup, come to 250 ps.
set result_outputs [get_ports {res_*}]
set_output_delay {*}$core -max 250 $result_outputs
set_output_delay {*}$core -min -15 $result_outputs

# UPDATE BUS
# The mid-span stage lies up to 450 um from the farthest slice: 50 ps of clock-to-output and 270 ps of wire,
# with the rest for its eight-way fan-out.
set bus_inputs [get_ports {upd_*}]
set_input_delay {*}$core -max 400 $bus_inputs
set_input_delay {*}$core -min 35 $bus_inputs

# READBACK AND PARITY ERRORS
# The readback unit and error log are budgeted at the west end of the strip, up to 700 um from the farthest slice.
set_input_delay {*}$core -max 470 [get_ports {rb_word*}]
set_input_delay {*}$core -min 55 [get_ports {rb_word*}]
set strip_outputs [get_ports {rb_done rb_data* err_*}]
set_output_delay {*}$core -max 450 $strip_outputs
set_output_delay {*}$core -min 0 $strip_outputs

# RESET AND SCAN
# These pass no top register: 410 ps before the top port, its buffer and up to 330 um of the top's tree.
set raw_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 650 $raw_inputs
set_input_delay {*}$core -min 0 $raw_inputs
set_output_delay {*}$core -max 650 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
