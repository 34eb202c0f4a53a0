# Capelin-RPE threshold-voltage ECO on the routed database

# RPE_SWAP_MODE names the mode (func or shift). The session swaps cells between threshold voltages
# of the same footprint and pins (the kit's L, R and SL cells share one layout but for the implant
# layers), so no wire changes and the ECO round's extracted parasitics still hold. In functional
# mode, cells on setup paths within the margin go from LVT to SLVT. In both modes the drivers of pins
# over the slew limit's margin go to SLVT, and on hold paths under the floor those swaps are undone
# and cells with setup slack to spare go from LVT to RVT.
source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/swap
file mkdir $out_dir
set_thread_count $threads
set mode $::env(RPE_SWAP_MODE)
set start [dict get {func eco/rpe_eco.odb shift swap/rpe_swap_func.odb} $mode]

# Setup is repaired to 8 ps in the flow, because sign-off read the worst functional setup path of run
# s4 3.2 ps worse than the ECO round's own timing (its budgets' reference register is picked at each
# corner alone). Hold keeps a floor of 3 ps plus the most that this stage's view read over sign-off's
# on release 1.1's final layout, 2.1 ps in shift mode (flow/hold_margin.py). Slew keeps the flow's 5%
# margin.
set swap_setup_margin_ps 8
set swap_hold_floor_ps 5.1
# A cell slowed for hold keeps at least this much setup slack beyond the margin, and a register sped up
# for slew this much hold slack beyond the floor
set swap_slow_room_ps 20

# Read the database with every threshold voltage at both corners, the routed parasitics, and the
# mode's constraints after them, so that the port budgets' reference register is picked with wires
read_libraries {LVT RVT SLVT} $corners
read_db $build_dir/$start
set block [ord::get_db_block]
set ::clock_tree_built 1
dict for {corner tag} $corners {
  read_spef -corner $corner $build_dir/eco/${design}_end.spef
}
read_constraints sdc/${design}_${mode}.sdc
if {$mode eq "shift"} {
  # Free scan_en, as the clock stage and the ECO round do, so that the scan paths are timed through
  # every gate
  unset_case_analysis [get_ports scan_en]
}

proc leftovers {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
lassign [leftovers] worst hold electrical
progress swap "$mode start: setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"

# Return the master of the same function and footprint at another threshold voltage, or an empty
# string. Registers, clock gates and latches keep theirs, so that no clock arrival or register timing
# check moves; so do the cells of the clock network. Scan registers have a last-resort swap of their
# own (swap_register below).
proc swap_master {inst to} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem from]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
    return ""
  }
  # The kit's RVT views at SS lack some arcs of the XOR, XNOR and half-adder cells (STA-1111)
  if {$to eq "R" && [regexp {^(XOR|XNOR|HA|FA)} $master]} {
    return ""
  }
  if {$from eq $to} {
    return ""
  }
  set name ${stem}${to}
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}
proc in_clock_network {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap one cell and record its first master, so that the swap can be undone
set swapped [dict create]
proc swap_cell {inst to} {
  global swapped
  set name [swap_master $inst $to]
  if {$name eq "" || [in_clock_network $inst]} {
    return 0
  }
  set key [get_full_name $inst]
  if {![dict exists $swapped $key]} {
    dict set swapped $key [get_property $inst ref_name]
  }
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
  return 1
}

# Swap a scan register, the last resort where no other cell of a path can change: the launching
# register of a hold path under its floor goes to RVT (a later clock-to-output), and the register
# driving a pin over the slew margin goes to SLVT (a stronger output). The three flavors of SDFHx1
# differ at the clock pin by 0.04 fF at most (0.52 fF RVT, 0.54 LVT, 0.56 SLVT in the FF views), so
# the clock arrivals stay put to well under a picosecond; the session's closing timing and sign-off
# read the result. A register goes to RVT only with setup slack of at least room_ps at each of its
# timed pins, and to SLVT only with hold slack of at least room_ps at its output.
proc swap_register {inst to room_ps} {
  global swapped
  set master [get_property $inst ref_name]
  if {![regexp {^(SDF[A-Za-z0-9]+_ASAP7_75t_)(L|R|SL)$} $master -> stem from] || $from eq $to} {
    return 0
  }
  set name ${stem}${to}
  if {![llength [get_lib_cells -quiet */$name]]} {
    return 0
  }
  set check [expr {$to eq "SL" ? "slack_min" : "slack_max"}]
  foreach pin [get_pins -of_objects $inst] {
    if {$to eq "SL" && [get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin $check]
    if {$slack ne "INF" && $slack < $room_ps} {
      return 0
    }
  }
  set key [get_full_name $inst]
  if {![dict exists $swapped $key]} {
    dict set swapped $key $master
  }
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
  return 1
}

# The cells of a list of paths, start to end, without ports. They are all collected before any cell
# changes or any other timing query, which would free the paths.
proc ends_cells {ends} {
  set cells {}
  set seen [dict create]
  foreach path_end $ends {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set key [get_full_name $inst]
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend cells $inst
      }
    }
  }
  return $cells
}

# The capturing registers of a list of paths
proc ends_captures {ends} {
  set captures {}
  set seen [dict create]
  foreach path_end $ends {
    set end [get_property $path_end endpoint]
    if {[$end is_top_level_port]} {
      continue
    }
    set inst [$end instance]
    set key [get_full_name $inst]
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend captures $inst
    }
  }
  return $captures
}

# Speed up the clock of a capturing register whose clock buffer drives it alone: that buffer goes to
# SLVT, so the register's clock comes earlier and its hold checks gain. It is the last resort, where
# no data cell and no launching register could change. With one sink, no other register's clock
# moves; the register must keep setup_room_ps of setup slack at its inputs and hold_room_ps of hold
# slack at its outputs, whose paths the earlier clock starts sooner.
proc swap_lone_clock_buffer {inst setup_room_ps hold_room_ps} {
  global swapped
  set clock_pin {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
    return 0
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return 0
  }
  set buffer [$driver instance]
  set master [get_property $buffer ref_name]
  if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(L|R)$} $master -> stem from]} {
    return 0
  }
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $setup_room_ps} {
        return 0
      }
    } elseif {$direction eq "output"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold_room_ps} {
        return 0
      }
    }
  }
  set key [get_full_name $buffer]
  if {![dict exists $swapped $key]} {
    dict set swapped $key $master
  }
  replace_cell $buffer [lindex [get_lib_cells */${stem}SL] 0]
  return 1
}

# The launching registers of a list of paths, taken as ends_cells takes its cells
proc ends_launches {ends} {
  set launches {}
  set seen [dict create]
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
      continue
    }
    set inst [$start instance]
    set key [get_full_name $inst]
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend launches $inst
    }
  }
  return $launches
}

if {$mode eq "func"} {
  # Setup: every LVT cell on each path within the margin goes to SLVT, round by round
  for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $swap_setup_margin_ps \
      -group_path_count 2000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set count 0
    foreach inst [ends_cells $ends] {
      incr count [swap_cell $inst SL]
    }
    progress swap "setup round $round: [llength $ends] endpoints within $swap_setup_margin_ps ps, $count cells to SLVT, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    if {!$count} {
      break
    }
  }
}

# Slew: the driver of each pin over 95% of its limit goes to SLVT, in each mode, since case analysis
# picks the arcs whose slews reach a pin. The SDC limit of this session alone is the margin; the timer
# takes the tighter of it and the Liberty limit.
set_max_transition [expr {0.01 * (100 - $slew_margin_percent) * 320}] [current_design]
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set count 0
  set pins 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set swaps [swap_cell [$driver instance] SL]
      if {!$swaps} {
        set swaps [swap_register [$driver instance] SL [expr {$swap_hold_floor_ps + $swap_slow_room_ps}]]
      }
      incr count $swaps
    }
  }
  progress swap "slew round $round: $pins pins over [expr {100 - $slew_margin_percent}]% of 320 ps at SS, $count drivers to SLVT"
  if {!$count} {
    break
  }
}

# Hold: on each path under the floor, undo the SLVT swaps, and slow to RVT the LVT cells whose worst
# setup path in this mode keeps more than the setup margin and 20 ps to spare. The functional session
# mends the paths that both modes share, so that the shift session finds only the scan paths.
proc setup_room {inst} {
  set room INF
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($room eq "INF" || $slack < $room)} {
      set room $slack
    }
  }
  if {$room eq "INF"} {
    return 1e9
  }
  return $room
}
# In shift mode the scan-in paths keep a floor of 8 ps: sign-off picks the input budgets' reference
# register at each corner alone, and in run s4 it read scan_in[14] to its chain's first flop at
# -0.003 ps where the flow read more than 3 ps. Their cells, the port's input and hold buffers, serve
# that path alone, so slowing them costs no functional path.
set swap_scan_hold_floor_ps 8
for {set round 1} {$round <= 6} {incr round} {
  # A timing query frees the paths of the one before, so the cells and launching registers of each
  # query are taken before the next (the shift session of run e9 crashed on freed paths)
  set ends [find_timing_paths -path_delay min -slack_max $swap_hold_floor_ps \
    -group_path_count 2000 -endpoint_path_count 1]
  set end_count [llength $ends]
  set cells [ends_cells $ends]
  set launches [ends_launches $ends]
  set captures [ends_captures $ends]
  if {$mode eq "shift"} {
    set scan_ends [find_timing_paths -path_delay min -slack_max $swap_scan_hold_floor_ps \
      -from [get_ports scan_in*] -group_path_count 100 -endpoint_path_count 1]
    incr end_count [llength $scan_ends]
    set cells [concat $cells [ends_cells $scan_ends]]
  }
  if {!$end_count} {
    break
  }
  set count 0
  foreach inst $cells {
    set key [get_full_name $inst]
    # Swaps in the clock network and of registers are the last resorts below and stay
    if {[dict exists $swapped $key] && [string match *_SL [get_property $inst ref_name]] && ![in_clock_network $inst]} {
      replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $key]] 0]
      incr count
    } elseif {[setup_room $inst] > $swap_setup_margin_ps + $swap_slow_room_ps} {
      incr count [swap_cell $inst R]
    }
  }
  # Where no other cell of the paths changed, their launching registers go to RVT
  if {!$count} {
    foreach inst $launches {
      incr count [swap_register $inst R [expr {$swap_setup_margin_ps + $swap_slow_room_ps}]]
    }
  }
  # Where no launching register could change either, the capturing register's clock comes earlier
  if {!$count} {
    foreach inst $captures {
      incr count [swap_lone_clock_buffer $inst [expr {$swap_setup_margin_ps + $swap_slow_room_ps}] \
        [expr {$swap_hold_floor_ps + $swap_slow_room_ps}]]
    }
  }
  progress swap "hold round $round: $end_count endpoints under their floor, $count cells changed, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  if {!$count} {
    break
  }
}

# Read the constraints again, so that the figures below come from a fresh timing of the changed
# cells (one trial's incremental timing after RVT swaps read a functional setup WNS of -873.9 ps where
# a new session read +14.1 ps)
read_constraints sdc/${design}_${mode}.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Count the cells that end on another master
set changed {}
dict for {key first} $swapped {
  set inst [get_cells $key]
  if {[get_property $inst ref_name] ne $first} {
    lappend changed [list $key $first [get_property $inst ref_name]]
  }
}
set stream [open $out_dir/swapped_${mode}.txt w]
foreach entry $changed {
  puts $stream $entry
}
close $stream
lassign [leftovers] worst hold electrical
progress swap "$mode end: [llength $changed] cells on another threshold voltage, setup WNS [format %.1f $worst] ps, hold WNS [format %.1f $hold] ps, $electrical slew and capacitance violations"
write_db $out_dir/${design}_swap_${mode}.odb
