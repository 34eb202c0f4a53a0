# Capelin-RPE second ECO round
#
# Applies the edits of flow/eco2_edits.tcl, which mend what sign-off found on the first round's
# layout, and routes again only the nets whose cells the edits added, resized or moved. The first
# round (flow/eco.tcl) reroutes the whole block, which takes about an hour; a few edits do not need
# that. The resizer's own repair is not used here: on the first round's database it stopped with a
# segmentation fault in the global router whenever it resized a cell or weighed removing a buffer
# (run e5).

source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/eco2
file mkdir $out_dir
set_thread_count $threads
set start $build_dir/eco/${design}_eco.odb

# Read the routed database with both corners
read_libraries $clock_vts $corners
read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Return the leftovers: setup and hold slack and the slew and capacitance violations. The fanout
# count is left out, because it crashes the timer on this database.
proc leftovers {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Record every cell's master and place. Start cells are left movable, because with every one held
# the first round's legalizer found no site for the hold buffers beside the ports (DPL-0036); a
# cell that moves has its nets rerouted below.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Edits: a cell swapped for another master with the same pins, or a chain of delay buffers put
# right ahead of one input pin
proc eco_swap {name master} {
  set cells [get_cells $name]
  if {[llength $cells] != 1} {
    error "eco2: $name names [llength $cells] cells"
  }
  set inst [sta::sta_to_db_inst $cells]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "eco2: $name could not take $master"
  }
  progress eco2 "$name is now $master"
}
proc eco_delay {name pin count} {
  global shift_hold_cell
  set target [get_pins $name/$pin]
  if {[llength $target] != 1} {
    error "eco2: $name/$pin names [llength $target] pins"
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $shift_hold_cell -load_pins $target -buffer_name eco_hold -net_name eco_hold_net
  }
  progress eco2 "$count $shift_hold_cell ahead of $name/$pin"
}
progress eco2 "edits"
remove_fillers
source flow/eco2_edits.tcl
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
progress eco2 "[llength $touched] nets touched"

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Global routing gives the touched nets their guides, and detailed routing keeps the wires that are
# left
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out_dir/congestion.rpt
progress eco2 "global routing"

# Fill every gap before detailed routing, so that the router sees the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail, then check antennas and repair them if the rules flag any
progress eco2 "detailed routing"
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set stream [open $out_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
progress eco2 "detailed routing left $violations violations"
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {$antennas > 0} {
  progress eco2 "repairing $antennas antenna violations"
  repair_antennas -jumper_only
  detailed_route -output_drc $out_dir/drc_antenna.rpt -verbose 0
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}
progress eco2 "$antennas nets break the antenna rules"

# Write the database before extraction, which drops the router's patches
write_db $out_dir/${design}_eco2.odb

# Report the leftovers on fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_end.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $out_dir/${design}_end.spef
}
lassign [leftovers] worst hold electrical
progress eco2 "end: setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"
