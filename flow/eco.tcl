# Capelin-RPE ECO round

source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/eco
file mkdir $out_dir
set_thread_count $threads
set start $build_dir/route/${design}_route.odb
if {[info exists ::env(RPE_ECO_START)]} {
  set start $::env(RPE_ECO_START)
}

# Read the routed database with both corners
read_libraries $clock_vts $corners
read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
# Repair the core inputs' hold as if they came 20 ps early. The port budgets count from the register
# nearest the mean clock arrival, which sign-off picks at each corner alone and the flow across both,
# so on run s1 sign-off read input hold up to 13 ps worse than the flow. The functional SDC takes the
# margin into the same set_input_delay calls as the setup budgets, so those keep their reference.
set ::rpe_input_hold_early 20
read_constraints sdc/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the sign-off parasitics when a sign-off run has written them, else extract
set spef_dir build/signoff/${design}/parasitics
if {[info exists ::env(RPE_ECO_SPEF_DIR)]} {
  set spef_dir $::env(RPE_ECO_SPEF_DIR)
}
if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  dict for {corner tag} $corners {
    read_spef -corner $corner $spef_dir/$tag.spef
  }
  progress eco "parasitics read from $spef_dir"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${design}_start.spef
  dict for {corner tag} $corners {
    read_spef -corner $corner $out_dir/${design}_start.spef
  }
  progress eco "parasitics extracted"
}

# Return the leftovers: setup and hold slack and the slew and capacitance violations. The fanout
# count is left out, because it crashes the timer on this database.
proc leftovers {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
lassign [leftovers] worst hold electrical
progress eco "start: setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"

# Pass a clean database on unchanged
if {$worst >= 0 && $hold >= 0 && $electrical == 0} {
  file copy -force $start $out_dir/${design}_eco.odb
  progress eco "nothing to repair, routed database passed on"
  exit
}

# Record every cell's master and place. Start cells are left movable, because with every one held
# the legalizer found no site for the hold buffers beside the ports (DPL-0036); a cell that moves
# has its nets rerouted below.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Repair slew, setup and hold, or apply the edits that RPE_ECO_EDITS names
progress eco "edits"
remove_fillers
if {[info exists ::env(RPE_ECO_EDITS)]} {
  source $::env(RPE_ECO_EDITS)
} else {
  repair_design -slew_margin $slew_margin_percent
  repair_timing -setup -setup_margin $setup_margin_ps
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
}
detailed_placement

# Count the nets whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
      lappend touched $net
    }
  }
}
progress eco "[llength $touched] nets touched"

# Reroute the whole block as the routing stage does. Incremental global routing of the touched nets
# alone stayed in the maze router for over 40 minutes on one thread (run e3), where a full global
# route takes 15 s and detailed routing about an hour on 8 threads.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out_dir/congestion.rpt
progress eco "global routing"

# Fill every gap before detailed routing, so that the router sees the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail, then check antennas and repair them if the rules flag any
progress eco "detailed routing"
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set stream [open $out_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
progress eco "detailed routing left $violations violations"
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  progress eco "repairing $antennas antenna violations"
  repair_antennas -jumper_only
  detailed_route -output_drc $out_dir/drc_antenna.rpt -verbose 0
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}
progress eco "$antennas nets break the antenna rules"

# Write the database before extraction, which drops the router's patches
write_db $out_dir/${design}_eco.odb

# Report the leftovers on fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_end.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $out_dir/${design}_end.spef
}
lassign [leftovers] worst hold electrical
progress eco "end: setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"
