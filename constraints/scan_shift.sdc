# core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# test_mode high bypasses the reset synchronizers and holds the macros disabled
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# core domain ports
# the tester drives the resets from its ports while the synchronizers are bypassed, so they are
# timed like any other input
set core_inputs [get_ports {rst_n smp_valid smp_i* smp_q* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_arrival -max 10.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set core_outputs [get_ports {smp_ready sym_* cqi_* tpc_* harq_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# ring domain ports
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[8]}]
set_input_delay {*}$ring_arrival -max 10.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_output_delay {*}$ring_arrival -max 10.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# ring to core crossing
# no chain mixes the two domains, so no shift path crosses between them; the functional crossing
# (request, held address, data and direction one way, acknowledge, read data and core reset the
# other) ends on flip-flops that shift their scan input in this mode and do not take it. Its delay
# is bounded to one shift period and it has no hold requirement, as in the functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
