# Capelin-RPE scan shift mode

# Times in ps and loads in fF, the units of the kit's Liberty
set core_period 10000
set ring_period 10000

# Clocks: both at 100 MHz while shifting
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan shift on, with every clock gate open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derate cells and nets by 5%, and the macros by 10% because their only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drive every input with a mid-size buffer, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

# Ports by clock: chain 15, the ring and its reset on ring_clk, the rest on core_clk
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out scan_out[15]}]
set core_inputs [get_ports {core_rst_n fill_valid fill_data[*] req_ready job_valid job_first job_data[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {req_valid req_data[*] job_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Loads
set_load 10.0 [concat $core_outputs $ring_outputs]

# Port budgets: half the shift period on every port, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs

# Crossings from ring_clk to core_clk
# The transfer request enters the core through a two-stage synchronizer. Its first stage is bounded to
# one core period and not checked for hold, because the two clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins core_config.request_synchronizer.stage1_reg/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins core_config.request_synchronizer.stage1_reg/D]
# The shadow and its valid flag change only at a ring edge that takes an update, while the request is low,
# and at the edge that drops the request in a ring reset. The core takes them only on a rising synchronized
# request seen out of its own reset, at least two core periods after the request rose and at least seven
# before the ring's next edge, since a ring period is eleven core periods. They are therefore bounded to
# one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {ring.shadow_reg* ring.flag_reg}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {ring.shadow_reg* ring.flag_reg}] -to [get_clocks core_clk]

# Crossings from core_clk to ring_clk
# The acknowledge and the fetch request enter the ring through two-stage synchronizers. Their first stages
# are bounded to one core period and not checked for hold, because the two clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {ring.ack_synchronizer.stage1_reg/D ring.fetch_synchronizer.stage1_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {ring.ack_synchronizer.stage1_reg/D ring.fetch_synchronizer.stage1_reg/D}]
