# Capelin-RPE shift-mode hold repair

source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/clock
set_thread_count $threads

# Read the clock tree database with both corners and the shift constraints
read_libraries $clock_vts $corners
read_db $out_dir/${design}_clock_func.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/${design}_shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Free scan_en, because the timer passes no edge through a clock gate whose test enable is held
# at 1. The scan paths are then timed through every gate, with the shift port delays.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffer scan_en and the other nets that functional mode holds constant, which no earlier repair
# sees, for slew and capacitance while shifting
repair_design
estimate_parasitics -placement
progress shift "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
repair_hold_at_pins shift_hold $hold_margin_ps [expr {$hold_margin_ps + $hold_margin_step_ps}] $setup_margin_ps {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# Mend the pins that repair leaves (RSZ-0064) with runs that setup does not limit
estimate_parasitics -placement
set mended [repair_hold_at_pins shift_hold $hold_margin_ps [expr {$hold_margin_ps + $hold_margin_step_ps}] -1000 {estimate_parasitics -placement}]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
progress shift "after repair: hold WNS [format %.1f $hold] ps, $mended delay cells ahead of leftover pins"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $out_dir/shift_hold.rpt
progress shift "legalized: hold WNS [format %.1f $hold] ps"
set figures [open $out_dir/clock.rpt a]
puts $figures "shift_hold_wns_ps [format %.1f $hold]"
close $figures

write_db $out_dir/${design}_clock.odb
