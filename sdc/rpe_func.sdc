# Capelin-RPE functional mode

# Times in ps and loads in fF, the units of the kit's Liberty
set core_period 909
set ring_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan shift and the reset synchronizer bypass off, as in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derate cells and nets by 5%, and the macros by 10% because their only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drive every input with a mid-size buffer, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

# Port groups by edge
set west_inputs [get_ports {fill_valid fill_data[*] req_ready}]
set west_outputs [get_ports {req_valid req_data[*]}]
set north_inputs [get_ports {job_valid job_first job_data[*]}]
set north_outputs [get_ports {job_ready}]
set east_inputs [get_ports {res_ready}]
set east_outputs [get_ports {res_valid res_data[*]}]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set ring_outputs [get_ports {ring_out}]
set scan_outputs [get_ports {scan_out[*]}]

# Loads
set_load 5.0 [concat $west_outputs $north_outputs $east_outputs]
set_load 10.0 [concat $ring_outputs $scan_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]
# The core inputs' hold budget is 0 ps. The flow's ECO round sets ::rpe_input_hold_early to repair
# their hold as if they came that much earlier; sign-off leaves it unset.
set core_input_min 0
if {[info exists ::rpe_input_hold_early]} {
  set core_input_min [expr {-$::rpe_input_hold_early}]
}

# West edge: window fill bus and window request
set_input_delay {*}$core_arrival -min $core_input_min $west_inputs
set_input_delay {*}$core_arrival -max 364 $west_inputs
set_output_delay {*}$core_arrival -min 0 $west_outputs
set_output_delay {*}$core_arrival -max 364 $west_outputs

# North edge: job port
set_input_delay {*}$core_arrival -min $core_input_min $north_inputs
set_input_delay {*}$core_arrival -max 409 $north_inputs
set_output_delay {*}$core_arrival -min 0 $north_outputs
set_output_delay {*}$core_arrival -max 409 $north_outputs

# East edge: result port
set_input_delay {*}$core_arrival -min $core_input_min $east_inputs
set_input_delay {*}$core_arrival -max 455 $east_inputs
set_output_delay {*}$core_arrival -min 0 $east_outputs
set_output_delay {*}$core_arrival -max 455 $east_outputs

# South edge: configuration ring
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs

# Scan ports
# The scan ports carry no data in this mode, since scan_en holds every scan flop on its functional
# input. The specification gives them no budget here, so their paths are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs

# Reset pins
# The reset pins are asynchronous and feed only the first stage of their two-stage reset synchronizer,
# so their delay is bounded to one core period and their hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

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
