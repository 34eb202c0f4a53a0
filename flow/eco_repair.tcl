# Capelin-RPE ECO repair

# RPE_ECO_MODE names the mode (func or shift). Each mode is timed in a session of its own, with the
# routed parasitics, and its edits are legalized with every other cell held in place.
source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/eco
file mkdir $out_dir
set_thread_count $threads
set mode $::env(RPE_ECO_MODE)
set start [dict get {func route/rpe_route.odb shift eco/rpe_eco_func.odb} $mode]

# Read the database with both corners and the mode's constraints
read_libraries $clock_vts $corners
read_db $build_dir/$start
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$mode eq "func"} {
  # Repair the core inputs' hold as if they came 20 ps early. Sign-off picks the reference register
  # at each corner alone and the flow across both, and on run s1 it read input hold up to 13 ps
  # worse than the flow.
  set ::rpe_input_hold_early 20
}
read_constraints sdc/${design}_${mode}.sdc
if {$mode eq "shift"} {
  # Free scan_en, as the clock stage does, so that the scan paths are timed through every gate
  unset_case_analysis [get_ports scan_en]
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the routed parasitics, then the constraints again, because the port budgets' reference
# register is picked from the clock arrivals that the timer has when they are read. Read before the
# parasitics, they picked one 30 ps off the mean. Nets that an earlier session added have no
# parasitics and count as pin loads.
dict for {corner tag} $corners {
  read_spef -corner $corner $out_dir/${design}_start.spef
}
read_constraints sdc/${design}_${mode}.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Return setup and hold slack and the slew and capacitance violations
proc leftovers {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
lassign [leftovers] worst hold electrical
progress eco "$mode start: setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Record the pins of every routed net, so that the routing session finds the nets to route again
if {$mode eq "func"} {
  set stream [open $out_dir/routed_pins.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      puts $stream [list [$net getName] [net_pins $net]]
    }
  }
  close $stream
}

# Repair. Buffer removal is left out, because on a routed database the resizer's estimate for it
# stopped in the global router with a segmentation fault (run e5).
# Setup is repaired to a margin of 8 ps, because the routing session routes the whole block again
# when the routed database reads back with router violations, and the sign-off command's notes on
# closing (section "asap7, at 20,000 cells and more") give slack within 7 ps after such a reroute.
set eco_setup_margin_ps 8
# Slew is repaired to 20% below the limit, against 5% at the route stage, for the same reason: the
# whole-block reroute moved single pins by more than 15% (run m3: a scan input from 286 ps in this
# session's estimate to 330 ps at sign-off, a hold cell's output from 290 to 326 ps, against 320 ps),
# and after it only threshold-voltage swaps can mend slew. On run m3's routed database the margin
# takes 172 pins into repair at SS, against 25 at 5%.
set eco_slew_margin_percent 20
remove_fillers
if {$mode eq "func"} {
  # repair_design passes over a net that case analysis holds, so scan_mode, which both modes hold, is
  # freed for it and the constraints are read again after it
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $eco_slew_margin_percent
  read_constraints sdc/${design}_${mode}.sdc
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal
}
repair_hold_at_pins eco_hold $hold_margin_ps [expr {$hold_margin_ps + $hold_margin_step_ps}] $eco_setup_margin_ps {}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent

# Mend the pins that repair leaves (RSZ-0064) with runs that setup does not limit
set mended [repair_hold_at_pins eco_hold $hold_margin_ps [expr {$hold_margin_ps + $hold_margin_step_ps}] -1000 {}]
progress eco "$mode: $mended delay cells ahead of leftover hold pins"

# Legalize the new and resized cells with every other cell locked. Where that finds no site, as
# beside the ports on run e1 (DPL-0036), legalize again with every cell free.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
if {[catch {detailed_placement} message]} {
  progress eco "$mode: legalizing with the other cells locked failed ($message), so every cell is free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [leftovers] worst hold electrical
progress eco "$mode end: $changed cells added or changed, setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"
set figures [open $out_dir/eco_${mode}.rpt w]
puts $figures "hold_wns_ps [format %.2f $hold]"
puts $figures "setup_wns_ps [format %.2f $worst]"
puts $figures "cells_changed $changed"
close $figures
write_db $out_dir/${design}_eco_${mode}.odb
