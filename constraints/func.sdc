# core clock
create_clock -name clk -period 7.234 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 52.083 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# test_mode low selects the synchronized resets and enables the macros; the clock gates' test
# enable is scan_en, held low below, so they follow their functional enables
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flip-flop
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# samples
set sample_inputs [get_ports {smp_valid smp_i* smp_q*}]
set_input_delay {*}$core_arrival -max 3.3 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs
set_output_delay {*}$core_arrival -max 3.3 [get_ports smp_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports smp_ready]

# symbols
set symbol_outputs [get_ports {sym_*}]
set_output_delay {*}$core_arrival -max 3.6 $symbol_outputs
set_output_delay {*}$core_arrival -min 0.0 $symbol_outputs

# cqi, tpc and harq status
set status_outputs [get_ports {cqi_* tpc_* harq_*}]
set_output_delay {*}$core_arrival -max 3.9 $status_outputs
set_output_delay {*}$core_arrival -min 0.0 $status_outputs

# register ring
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# scan ports
# in functional mode the scan inputs feed only scan inputs of flip-flops that scan_en holds
# deselected, and each scan output follows the last flip-flop of its chain, which nothing outside
# reads, so both carry no functional data and are only bounded to one core period
set_max_delay 7.234 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 7.234 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# both resets are asserted asynchronously and released through reset_sync, so only the delay from
# the port to the synchronizer is bounded, to one core period, and it has no hold requirement
set_max_delay 7.234 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core crossing
# the request, held address, data and direction cross into the core domain and are sampled only
# after the request has passed a two-stage synchronizer, so their delay is bounded to one core
# period and has no hold requirement
set_max_delay 7.234 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the acknowledge and held read data cross back the same way, and so does the synchronized core
# reset, which reaches the ring node at the reset pins of its reset flag; all are
# bounded to the same period
set_max_delay 7.234 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# accumulator loop
# the read, add and write back of one entry is the path that sets the period, so it is reported and
# repaired as its own group, launched by the entries and by the loop's input registers (read
# selects, write flags, form selects, addends)
group_path -name acc_loop \
    -from [get_cells {u_acc.*entry_* u_acc.select_* u_acc.write_* u_acc.leaky* u_acc.update* u_acc.carry_in* u_acc.addend_*}] \
    -to [get_cells {u_acc.*entry_*}]
