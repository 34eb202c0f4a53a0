# Capelin-RPE endpoint slack

source flow/setup.tcl
source flow/helpers.tcl
set_thread_count $threads
foreach name {RPE_SLACK_DATABASE RPE_SLACK_PARASITICS RPE_SLACK_OUT} {
  if {![info exists ::env($name)]} {
    error "slack: $name is not set"
  }
}
set database $::env(RPE_SLACK_DATABASE)
set parasitics $::env(RPE_SLACK_PARASITICS)
set out_file $::env(RPE_SLACK_OUT)
if {![file exists $database]} {
  error "slack: no database at $database"
}
if {$parasitics ni {placement global extract} && ![file exists $parasitics]} {
  error "slack: RPE_SLACK_PARASITICS is neither placement, global, extract nor a SPEF file: $parasitics"
}

# Pick setup or hold and the mode
set path_delay max
if {[info exists ::env(RPE_SLACK_PATH)]} {
  set path_delay $::env(RPE_SLACK_PATH)
}
if {$path_delay ni {max min}} {
  error "slack: RPE_SLACK_PATH is neither max nor min: $path_delay"
}
set mode func
if {[info exists ::env(RPE_SLACK_MODE)]} {
  set mode $::env(RPE_SLACK_MODE)
}
if {$mode ni {func shift}} {
  error "slack: RPE_SLACK_MODE is neither func nor shift: $mode"
}

# Read the mode's constraints. Shift mode frees scan_en after each read, as the clock stage and the
# ECO round do, so that the scan paths are timed through every clock gate.
proc read_mode_constraints {} {
  global design mode
  read_constraints sdc/${design}_${mode}.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Read the database with both corners
progress slack "reading $database"
read_libraries {LVT RVT SLVT} $corners
read_db $database
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time with the parasitics of the stage. The port budgets count from the register nearest the mean
# clock arrival, chosen when the constraints are read. The clock stage chose it with the clocks
# propagated through estimated wires, so the clocks are propagated before the first estimate here:
# with ideal clocks the clock nets got no wires, and the reference came out 30 ps late at SS. The
# route stage reads the constraints before any parasitics, and this session does the same. On
# extracted parasitics the constraints are read after them, as sign-off does.
switch $parasitics {
  placement {
    set_wire_rc -clock -layer $clock_wire_layer
    read_mode_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_mode_constraints
    estimate_parasitics -placement
  }
  global {
    # Route globally again as the route stage did, since the database keeps only the detailed wires
    set ::clock_tree_built 1
    read_mode_constraints
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -congestion_iterations $route_congestion_iterations
    estimate_parasitics -global_routing
  }
  default {
    set spef $parasitics
    if {$parasitics eq "extract"} {
      set spef [file rootname $out_file].spef
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    }
    dict for {corner tag} $corners {
      read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_mode_constraints
  }
}
progress slack "parasitics: $parasitics, mode $mode, $path_delay paths"

# Write the worst slack of every endpoint over its path groups, in ps
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1] {
  set name [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
if {![dict size $worst]} {
  error "slack: no timed endpoint"
}
set stream [open $out_file w]
dict for {name slack} $worst {
  puts $stream [format "%s\t%.2f" $name $slack]
}
close $stream
progress slack "[dict size $worst] endpoints, worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]] ps, written to $out_file"
