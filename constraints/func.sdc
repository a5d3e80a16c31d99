# SPEED GRADE
# The core clock period of each grade in ps: base (release 1.0) 941,
# g1125 (1.125 GHz) 888. The flow and sign-off name the grade in DM_GRADE.
# The clock, the scan budgets (40% of the period) and the one-period bounds
# below follow it; nothing else differs between the grades.
set clk_period [dict get {base 941 g1125 888} $::env(DM_GRADE)]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, so the SRAM enables and the
# clock gates follow their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean clock arrival at the registers, which is the
# clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# index
set_input_delay {*}$core -max 376 [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {idx_valid idx_data[*]}]
set_output_delay {*}$core -max 376 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# amplitudes
set_output_delay {*}$core -max 423 [get_ports {amp_valid amp_start amp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {amp_valid amp_start amp_data[*]}]

# ring
set_input_delay {*}$ring -max 2500 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, 40% of the period of the chain's clock
# scan_en is timed against clk alone. A second, ring_clk delay would make it
# a ring-to-core crossing wherever the flow leaves it free.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max $scan_budget $core_outs
set_output_delay {*}$core -min 0 $core_outs
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS RESET
# rst_n is asynchronous to clk and enters only the core reset synchronizer.
# The clock reference only makes its path an endpoint of the timer.
set_input_delay {*}$core 0 [get_ports rst_n]
# The bound replaces the clock check and keeps the wire to the synchronizer
# short.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer
# or data held stable by a request and acknowledge handshake, so each path is
# bounded by one core period, which is less than the synchronizer delay.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded by one core period for the same reason.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
