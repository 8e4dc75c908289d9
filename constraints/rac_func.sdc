# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds scan shift off, so the scan multiplexers and the clock gates' test enables stay inactive.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram and fakeregfile macros have a single timing view for every corner, so they take 10% each way.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {rq_tready rs_tready scan_out[*]}]
set_load 10 [get_ports {vd_tvalid vd_tdata[*] vd_tkeep[*]}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*]}]

# TAPS AND VERDICT STREAM
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap_inputs [get_ports {rq_tvalid rq_tdata[*] rs_tvalid rs_tdata[*]}]
set_input_delay {*}$core -max 364 $tap_inputs
set_input_delay {*}$core -min 0 $tap_inputs
set_output_delay {*}$core -max 364 [get_ports {rq_tready rs_tready}]
set_output_delay {*}$core -min 0 [get_ports {rq_tready rs_tready}]
set_input_delay {*}$core -max 455 [get_ports vd_tready]
set_input_delay {*}$core -min 0 [get_ports vd_tready]
set verdict_outputs [get_ports {vd_tvalid vd_tdata[*] vd_tkeep[*]}]
set_output_delay {*}$core -max 455 $verdict_outputs
set_output_delay {*}$core -min 0 $verdict_outputs

# RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2250 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# Both resets assert asynchronously and are released through a synchronizer in their own domain, so only their
# delay to the synchronizers is bounded, to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset's release is resampled by its synchronizer, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The core and ring clocks are asynchronous and meet only in the async FIFOs' Gray pointers and held words and in
# two-flop synchronizers. One core period bounds the skew between the bits of a pointer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound on the way back, for the ring side's pointers and words.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the synchronizers resolve whatever arrives.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same for crossings into the core domain.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
