# Capelin-RPE ECO routing

# Routes again only the nets whose pins the repair sessions added, resized, moved or reconnected,
# and keeps the wires of every other net, when the routed database reads back clean under the
# router's own check; otherwise it routes the whole block again (see below).
source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/eco
file mkdir $out_dir
set_thread_count $threads

# Read the repaired database
read_libraries $clock_vts $corners
read_db $out_dir/${design}_eco_shift.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the wires as read back with the router's own rules. The routed database read again holds
# violations that the route stage's router did not report at its end (688 on run r5, 463 of them
# end-of-line keep-outs at short jogs between stacked vias), and a net without guides can't be mended,
# so the flagged nets are routed again with the touched ones.
progress eco "checking the routed wires"
drt::check_drc -output_file $out_dir/drc_start.rpt
set flagged [dict create]
set stream [open $out_dir/drc_start.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    # Split on blanks, not as a Tcl list, which would drop the backslashes of escaped names
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set flagged $name 1
      }
    }
  }
}
close $stream
set flagged_nets [dict create]
dict for {name value} $flagged {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: the router's check names net $name, which the database does not hold"
  }
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set flagged_nets [$net getName] 1
  }
}
progress eco "the router's check flags [dict size $flagged_nets] signal and clock nets"

# Find the nets whose pins differ from the routed database's, and add the flagged ones
set routed [dict create]
set stream [open $out_dir/routed_pins.txt]
while {[gets $stream line] >= 0} {
  dict set routed [lindex $line 0] [lindex $line 1]
}
close $stream
set touched {}
set touched_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_pins $net] || [dict exists $flagged_nets $name]} {
    lappend touched $net
    dict set touched_names $name 1
  }
}
progress eco "[llength $touched] nets touched of [dict size $routed] routed"

# Record the nets that the round's edits touched, apart from those that the check flags
set stream [open $out_dir/touched_nets.txt w]
set edited 0
foreach net $touched {
  set name [$net getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_pins $net]} {
    puts $stream $name
    incr edited
  }
}
close $stream
progress eco "$edited nets edited by the round, listed in touched_nets.txt"

# Give the touched nets new guides and drop every other net's, because the detailed router routes
# every net that has guides from scratch, wires or not (run e5's no-edit control)
proc guide_touched {block touched_names} {
  global signal_layers route_adjustment route_congestion_iterations out_dir
  foreach net [$block getNets] {
    if {[dict exists $touched_names [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out_dir/congestion.rpt
  foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]]} {
      $net clearGuides
    }
  }
}

# Route the whole block again when the routed database reads back with router violations. Routing
# only the touched nets then keeps the flagged wires of their neighbours, and did not converge in
# runs e5 and e6 (558 violations left after six passes); the route stage's own settings and guides
# routed the whole block clean in runs e4 and r5. Every signal and clock wire is destroyed and the
# global router gives every net new guides, as in the route stage.
set whole_block [expr {[dict size $flagged_nets] > 0}]
if {$whole_block} {
  progress eco "the routed database reads back with [dict size $flagged_nets] flagged nets, so the whole block is routed again"
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
    dict set touched_names [$net getName] 1
  }
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out_dir/congestion.rpt
  progress eco "global routing of every net"
} else {
  guide_touched $block $touched_names
  progress eco "global routing of the touched nets"
}

# Fill every gap before detailed routing, so that the router sees the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail. The router can stop on a pin of an untouched net that has no access point
# (DRT-1231, run e6); that net is then routed again too, and detailed routing starts over. Such pins
# are kept with the routed database's hash, so that a later run on the same database routes their
# nets from the start.
proc pin_net {block pin_name} {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}
set route_hash [lindex [exec sha256sum $build_dir/route/${design}_route.odb] 0]
set known_file $out_dir/no_access_pins.txt
if {[file exists $known_file]} {
  set stream [open $known_file]
  while {[gets $stream line] >= 0} {
    lassign $line hash pin_name
    set net [pin_net $block $pin_name]
    if {$hash eq $route_hash && $net ne "NULL" && ![dict exists $touched_names [$net getName]]} {
      progress eco "pin $pin_name had no access point on this routed database, so its net [$net getName] is routed again"
      dict set touched_names [$net getName] 1
      lappend touched $net
      guide_touched $block $touched_names
    }
  }
  close $stream
}
for {set attempt 1} {1} {incr attempt} {
  progress eco "detailed routing, attempt $attempt"
  utl::teeStringBegin
  if {$whole_block} {
    set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1} message]
  } else {
    set failed [catch {detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations} message]
  }
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$whole_block || $attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
    error "eco: detailed routing stopped: $message"
  }
  set net [pin_net $block $pin_name]
  if {$net eq "NULL"} {
    error "eco: detailed routing stopped on pin $pin_name, which the design does not hold"
  }
  set stream [open $known_file a]
  puts $stream [list $route_hash $pin_name]
  close $stream
  progress eco "pin $pin_name has no access point, so its net [$net getName] is routed again"
  dict set touched_names [$net getName] 1
  lappend touched $net
  guide_touched $block $touched_names
}
set violations 0
if {[file exists $out_dir/drc.rpt]} {
  set stream [open $out_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
progress eco "detailed routing left $violations violations"

# Pass the routed database on unchanged when the round's routing did not converge, so that the final
# stage never reads a layout with router violations (runs e5 and e6 kept 530 to 560)
if {$violations > 0} {
  progress eco "the round's edits are dropped: the routed database goes on unchanged"
  file copy -force $build_dir/route/${design}_route.odb $out_dir/${design}_eco.odb
  set figures [open $out_dir/eco.rpt w]
  puts $figures "eco_applied 0"
  puts $figures "whole_block_routed $whole_block"
  puts $figures "touched_nets [llength $touched]"
  puts $figures "flagged_nets [dict size $flagged_nets]"
  puts $figures "drc_violations $violations"
  close $figures
  exit
}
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

# Report the leftovers in functional mode on fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_end.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $out_dir/${design}_end.spef
}
progress eco "end: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance violations"

# Report the functional hold swing from the end of the repair session. The shift swing is read from the
# swap stage's first line, since a session that reads a second mode's constraints on top of the first
# keeps the first one's exceptions.
set stream [open $out_dir/eco_func.rpt]
if {![regexp -line {^hold_wns_ps (\S+)$} [read $stream] -> repaired]} {
  error "eco: eco_func.rpt holds no hold_wns_ps line"
}
close $stream
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
progress eco "func: hold WNS [format %.1f $repaired] ps after repair, [format %.1f $routed_hold] ps after routing"
set figures [open $out_dir/eco.rpt w]
puts $figures "hold_wns_func_repaired_ps [format %.1f $repaired]"
puts $figures "hold_wns_func_routed_ps [format %.1f $routed_hold]"
puts $figures "edited_nets $edited"
puts $figures "eco_applied 1"
puts $figures "whole_block_routed $whole_block"
puts $figures "touched_nets [llength $touched]"
puts $figures "flagged_nets [dict size $flagged_nets]"
puts $figures "drc_violations $violations"
puts $figures "antenna_nets $antennas"
close $figures
