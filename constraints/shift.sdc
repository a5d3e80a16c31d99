# SPEED GRADE
# The functional core clock period of each grade in ps: base (release 1.0)
# 941, g1125 (1.125 GHz) 888. The flow and sign-off name the grade in
# DM_GRADE. Only the crossing bounds below follow it; the shift clocks are
# the same in both grades.
set clk_period [dict get {base 941 g1125 888} $::env(DM_GRADE)]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: the enable is high and both resets are released, so every
# register shifts and no reset can reach one. The held core reset needs no
# bound here.
set_case_analysis 1 [get_ports scan_en]
# Core reset released for the whole shift.
set_case_analysis 1 [get_ports rst_n]
# Ring reset released for the whole shift.
set_case_analysis 1 [get_ports ring_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays and its setup and hold
# times carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# Every port gets 40% of the 10 ns shift period, counted from the mean clock
# arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core side
set core_inputs [get_ports {idx_valid idx_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {idx_ready amp_valid amp_start amp_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring side
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLOCK CROSSINGS
# No chain mixes clocks, and both clocks stay asynchronous while shifting.
# The functional bound of one core period is kept on every crossing.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded as in the functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
