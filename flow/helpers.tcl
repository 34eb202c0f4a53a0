# Capelin-RPE flow helpers

# Print a progress line with the seconds since the stage began
set stage_start [clock seconds]
proc progress {stage text} {
  global stage_start
  puts [format "%s: %s (%d s)" $stage $text [expr {[clock seconds] - $stage_start}]]
}

# Read the Liberty views of some corners, macros included
proc read_libraries {vts corners} {
  global macro_libs
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt $vts {
      foreach library [liberty_files $vt $tag] {
        read_liberty -corner $corner $library
      }
    }
    foreach library $macro_libs {
      read_liberty -corner $corner $library
    }
  }
}

# Read an SDC and stop on any timer warning, such as a name that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file stopped: $message"
  }
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]
  if {[llength $warnings]} {
    error "constraints: $file gave [llength $warnings] timer warnings, first: [lindex $warnings 0]"
  }
  puts "constraints: $file read cleanly"
}

# Return the endpoints that no clock and no bound reach under the constraints read so far
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  set loose {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [get_property $pin slack_max] eq "INF"} {
      lappend loose $name
    }
  }
  return $loose
}

# Stop on endpoints that no mode times. Each mode's SDC is read over the last one, which keeps
# the earlier exceptions, so this serves to find endpoints and not to time them. The timer passes no
# edge through a clock gate whose test enable is held at 1, so scan_en is held at 0 in every mode,
# which keeps each mode's port delays and reaches the registers behind the gates.
proc check_constrained {sdc_files} {
  set loose {}
  set first 1
  foreach file $sdc_files {
    read_constraints $file
    set_case_analysis 0 [get_ports scan_en]
    set found [unconstrained_endpoints]
    if {$first} {
      set loose $found
      set first 0
    } else {
      set kept {}
      foreach name $loose {
        if {$name in $found} {
          lappend kept $name
        }
      }
      set loose $kept
    }
    puts "constraints: [llength $found] endpoints untimed in $file"
  }
  if {[llength $loose]} {
    error "constraints: [llength $loose] endpoints are untimed in every mode, first: [lrange $loose 0 4]"
  }
  puts "constraints: every endpoint is timed or bounded in some mode"
}

# Stop on a macro that is unplaced, off the manufacturing grid, outside the core or overlapping another
proc check_macros {block} {
  set grid [[$block getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "macros: $name is not placed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  puts "macros: [llength $boxes] macros placed legally"
}

# Stop on a supply pin left off its net
proc check_supplies {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is connected and both grids are whole"
}

# Return a net's pins, each with its cell's master and place, in a fixed order
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# Return the delay cells whose delays at the fast corner, longest first, sum to between a low and a
# high bound with as few cells as the bounds allow; one short cell when no sum reaches the low bound
proc delay_run {low high} {
  global hold_delay_cells
  set fewest [expr {max(1, int(ceil($low / [lindex $hold_delay_cells 1])))}]
  for {set count $fewest} {$count <= $fewest + 2} {incr count} {
    set cells {}
    set total 0.0
    for {set i 0} {$i < $count} {incr i} {
      set left [expr {$count - $i - 1}]
      foreach {cell fast slow} $hold_delay_cells {
        set shortest [lindex $hold_delay_cells end-1]
        if {$total + $fast + $left * $shortest <= $high} {
          break
        }
      }
      lappend cells $cell
      set total [expr {$total + $fast}]
    }
    if {$total >= $low && $total <= $high} {
      return $cells
    }
  }
  return [list [lindex $hold_delay_cells end-2]]
}

# Return the delay of a list of delay cells at one corner (fast or slow), in ps
proc run_delay {cells corner} {
  global hold_delay_cells
  set total 0.0
  foreach cell $cells {
    set index [lsearch -exact $hold_delay_cells $cell]
    set total [expr {$total + [lindex $hold_delay_cells [expr {$index + ($corner eq "fast" ? 1 : 2)}]]}]
  }
  return $total
}

# Return the data input pins of the registers, clock gates and macros, as timer pin names
proc register_data_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Repair hold with a run of delay cells right ahead of each failing register pin, so that every
# cell of a run delays only that pin's paths, a core input's run stands after the gate that masks it
# with its valid, and no path gets runs at two points. Each run aims at a slack between the low and
# the high margin, with the parasitics refreshed by a script after each round. A run is cut to what
# the pin's setup slack at the slow corner covers beyond the setup margin, and the hold that it
# leaves goes to the resizer's repair after this.
proc repair_hold_at_pins {prefix low_margin high_margin setup_margin refresh} {
  set block [ord::get_db_block]
  set names [register_data_pins]
  set inserted 0
  set cut 0
  for {set round 1} {$round <= 3} {incr round} {
    set runs {}
    foreach name $names {
      set pin [get_pins $name]
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack >= $low_margin} {
        continue
      }
      set cells [delay_run [expr {$low_margin - $slack}] [expr {$high_margin - $slack}]]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF"} {
        while {[llength $cells] && [run_delay $cells slow] > $setup - $setup_margin} {
          set cells [lrange $cells 0 end-1]
          incr cut
        }
      }
      if {[llength $cells]} {
        lappend runs [list $name $cells]
      }
    }
    if {![llength $runs]} {
      break
    }
    foreach run $runs {
      lassign $run name cells
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      lassign [$inst getOrigin] x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location -buffer_name $prefix -net_name ${prefix}_net
        incr inserted
      }
    }
    eval $refresh
    progress hold "round $round: runs on [llength $runs] pins, $inserted delay cells so far, $cut cut for setup"
  }
  return $inserted
}
