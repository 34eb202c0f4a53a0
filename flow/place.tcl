# Capelin-RPE placement

source flow/setup.tcl
source flow/helpers.tcl
source flow/scan.tcl
set out_dir $build_dir/place
file mkdir $out_dir
set_thread_count $threads

# Read the power grid database, the views and the functional constraints
read_libraries $place_vts $place_corners
read_db $build_dir/pdn/${design}_pdn.odb
set block [ord::get_db_block]
read_constraints sdc/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Return the cell area share of the lane region, the band between the macro rows
proc lane_density {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bottom [$core yMin]
  set top [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMax] < $middle} {
        set bottom [expr {max($bottom, [$box yMax])}]
      } else {
        set top [expr {min($top, [$box yMin])}]
      }
    }
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $bottom && $y < $top} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / (double([$core dx]) * ($top - $bottom))}]
}

# Place globally, driven by timing
progress place "global placement"
global_placement -timing_driven -density $place_density
set global_density [lane_density $block]
progress place "lane region density after global placement [format %.1f [expr {100 * $global_density}]]%"
if {$global_density > $lane_density_limit} {
  error "place: lane region density [format %.3f $global_density] is over $lane_density_limit"
}

# Stitch the scan chains by placement
progress place "scan stitching"
scan_stitch $block $core_chains $ring_chain $out_dir/scan_chains.txt

# Buffer the ports and repair slew, capacitance and fanout. buffer_ports and repair_design pass over
# an input that case analysis holds, and both modes hold scan_mode, so its port drove its loads 145 um
# away unbuffered (329.7 ps of slew at SS on run s5, over the 320 ps limit). scan_mode is freed for
# them, so that it gets its port buffer and its net is repaired like any other; the constraints are
# then read again. scan_en is freed and repaired by the clock stage's shift session.
progress place "port buffers and design repair"
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
buffer_ports
repair_design
read_constraints sdc/${design}_func.sdc
set scan_mode_loads [llength [[$block findNet scan_mode] getITerms]]
progress place "scan_mode port net: $scan_mode_loads load pins"
if {$scan_mode_loads != 1} {
  error "place: the scan_mode port drives $scan_mode_loads pins, not its port buffer alone"
}

# Legalize
progress place "detailed placement"
detailed_placement
check_placement -verbose
set placed_density [lane_density $block]
progress place "lane region density after detailed placement [format %.1f [expr {100 * $placed_density}]]%"

# Check macros and supplies
check_macros $block
global_connect
check_supplies $block

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -path_group core_clk -group_path_count 10 -format full_clock_expanded -fields {fanout} -digits 1 >> $report
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
progress place "func setup WNS [format %.1f [sta::time_sta_ui $worst]] ps, TNS [format %.1f [sta::time_sta_ui $total]] ps"
set figures [open $out_dir/place.rpt w]
puts $figures "lane_density_global_pct [format %.1f [expr {100 * $global_density}]]"
puts $figures "lane_density_placed_pct [format %.1f [expr {100 * $placed_density}]]"
puts $figures "wns_ps [format %.1f [sta::time_sta_ui $worst]]"
puts $figures "tns_ps [format %.1f [sta::time_sta_ui $total]]"
puts $figures "instances [llength [$block getInsts]]"
close $figures

# Check that every endpoint is timed in some mode
check_constrained [list sdc/${design}_func.sdc sdc/${design}_shift.sdc]

write_db $out_dir/${design}_place.odb
