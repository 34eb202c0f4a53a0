# Capelin-RPE routing

source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/route
file mkdir $out_dir
set_thread_count $threads

# Read the clock tree database with both corners
read_libraries $clock_vts $corners
read_db $build_dir/clock/${design}_clock.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Return the timing summary at both corners
proc timing_summary {} {
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Route globally; the router stops on overflow
progress route "global routing"
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
# Read the constraints again with the wires, so that the port budgets take their reference register's
# latency with the routed clock nets (read with placement estimates, it was 45 ps off at the ports in
# run r5)
read_constraints sdc/${design}_func.sdc
progress route "after global routing: [timing_summary]"

# Repair what global routing moved, and route the changes incrementally
global_route -start_incremental
repair_design -slew_margin $slew_margin_percent
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold_at_pins hold_delay $hold_margin_ps [expr {$hold_margin_ps + $hold_margin_step_ps}] $setup_margin_ps {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
read_constraints sdc/${design}_func.sdc
progress route "after repair: [timing_summary]"
set global_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Fill every gap before detailed routing, so that the router sees the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
progress route "detailed routing"
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set stream [open $out_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
progress route "detailed routing left $violations violations"

# Check antennas and repair them if the rules flag any
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  progress route "repairing $antennas antenna violations"
  repair_antennas -jumper_only
  detailed_route -output_drc $out_dir/drc_antenna.rpt -verbose 0
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}
progress route "$antennas nets break the antenna rules"

# Write the routed database, then record the run's figures
write_db $out_dir/${design}_route.odb
set figures [open $out_dir/route.rpt w]
puts $figures "global_wns_ps [format %.1f $global_worst]"
puts $figures "global_hold_wns_ps [format %.1f $global_hold]"
puts $figures "drc_violations $violations"
puts $figures "antenna_nets $antennas"
puts $figures "instances [llength [$block getInsts]]"
close $figures
