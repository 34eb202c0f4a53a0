# Power by part of the design

set groups_file $::env(POWER_GROUPS)
set scene [sta::cmd_scene]
set top [sta::top_instance]
set root_gate_names {engine_gate.icg buffer_gate.icg}
set clock_ports {core_clk ring_clk}

# Return the loads of a net, leaving out top-level ports
proc net_loads {net} {
  set loads {}
  set iter [$net connected_pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin is_load] && ![$pin is_top_level_port]} {
      lappend loads $pin
    }
  }
  $iter finish
  return $loads
}

# Return the driver of a net, an instance pin or NULL for a port or a floating net
proc net_driver {net} {
  set driver NULL
  set iter [$net connected_pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set driver $pin
    }
  }
  $iter finish
  return $driver
}

# Return the nets on an instance's pins, inputs or outputs, with the port name of each
proc instance_nets {inst outputs} {
  set found {}
  set iter [$inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {($outputs && [$pin is_driver]) || (!$outputs && [$pin is_load])} {
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend found [$pin port_name] $net
      }
    }
  }
  $iter finish
  return $found
}

# Return the unit of a register or macro: the first level of its name, without indices
proc unit_of {name} {
  if {[string first . $name] < 0} {
    return top
  }
  regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {} unit
  return $unit
}

# Sort the leaf instances by kind
puts "power: sorting instances"
array set kind {}
array set object {}
set physical 0
set iter [$top child_iterator]
while {[$iter has_next]} {
  set inst [$iter next]
  set name [get_full_name $inst]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr physical
    continue
  }
  set cell_name [$cell name]
  set object($name) $inst
  if {[string match fakeram* $cell_name]} {
    set kind($name) macro
  } elseif {[string match ICG* $cell_name]} {
    set kind($name) gate
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell_name]} {
    set kind($name) register
  } elseif {[$cell is_buffer] || [$cell is_inverter]} {
    set kind($name) buffer
  } else {
    set kind($name) logic
  }
}
$iter finish
puts "power: [array size kind] instances with power views, $physical without (fillers, decaps and taps)"

# Trace each clock tree from its port through buffers and gates, keeping the first and the nearest gate
array set clock_part {}
array set register_clock {}
array set gate_unit {}
foreach port $clock_ports {
  set net [[[$top find_pin $port] term] net]
  set queue [list [list $net ungated {} {}]]
  array unset seen
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net part first nearest
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach pin [net_loads $net] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {![info exists kind($name)]} {
        continue
      }
      switch $kind($name) {
        register {
          if {[$pin port_name] eq "CLK"} {
            set register_clock($name) [list $port $part $first]
            if {$nearest ne {}} {
              lappend gate_unit($nearest) [unit_of $name]
            }
          }
        }
        gate {
          if {[$pin port_name] eq "CLK"} {
            set clock_part($name) [list $port $part gate $first]
            foreach {port_name output} [instance_nets $inst 1] {
              lappend queue [list $output gated [expr {$first eq {} ? $name : $first}] $name]
            }
          }
        }
        macro {
          if {$nearest ne {}} {
            lappend gate_unit($nearest) [unit_of $name]
          }
        }
        default {
          set clock_part($name) [list $port $part tree $first]
          foreach {port_name output} [instance_nets $inst 1] {
            lappend queue [list $output $part $first $nearest]
          }
        }
      }
    }
  }
}
foreach gate $root_gate_names {
  if {![info exists clock_part($gate)] || [lindex $clock_part($gate) 1] ne "ungated"} {
    error "power: root gate $gate is not on the ungated core_clk tree"
  }
}
set ungated [llength [lmap name [array names register_clock] {expr {[lindex $register_clock($name) 1] eq "ungated" ? $name : [continue]}}]]
puts "power: [array size clock_part] clock tree cells and gates, [array size register_clock] registers on a tree, $ungated of them without a gate"

# Find the buffers on each input port's path to its first logic cell
array set port_bus {}
set input_ports 0
foreach port [get_ports -quiet *] {
  set port_name [get_full_name $port]
  set pin [$top find_pin $port_name]
  if {![$pin is_driver] || $port_name in $clock_ports} {
    continue
  }
  incr input_ports
  switch -glob $port_name {
    job_* { set bus job }
    fill_* { set bus fill }
    scan_* { set bus scan }
    default { set bus other }
  }
  set nets [list [[$pin term] net]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach load [net_loads $net] {
      set name [get_full_name [$load instance]]
      if {[info exists kind($name)] && $kind($name) eq "buffer" && ![info exists clock_part($name)] && ![info exists port_bus($name)]} {
        set port_bus($name) $bus
        foreach {output_port output} [instance_nets [$load instance] 1] {
          lappend nets $output
        }
      }
    }
  }
}
if {$input_ports == 0 || [array size port_bus] == 0} {
  error "power: no input port buffers found"
}
puts "power: [array size port_bus] buffers on the paths of $input_ports input ports"

# Label the logic by the units that it feeds, walking back from register, gate and macro inputs
proc label_back {seeds unit} {
  global kind clock_part labels
  array set visited {}
  set nets $seeds
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set name [get_full_name [$driver instance]]
    if {![info exists kind($name)] || [info exists visited($name)] || [info exists clock_part($name)] \
          || $kind($name) ni {logic buffer}} {
      continue
    }
    set visited($name) 1
    lappend labels($name) $unit
    foreach {port_name input} [instance_nets [$driver instance] 0] {
      lappend nets $input
    }
  }
}
array set labels {}
array set seeds {}
foreach name [array names kind] {
  switch $kind($name) {
    register {
      set unit [unit_of $name]
      foreach {port_name net} [instance_nets $object($name) 0] {
        set key [expr {$port_name in {SI SE} ? "scan" : $unit}]
        if {$port_name ne "CLK"} {
          lappend seeds($key) $net
        }
      }
    }
    macro {
      set unit [unit_of $name]
      foreach {port_name net} [instance_nets $object($name) 0] {
        if {$port_name ne "clk"} {
          lappend seeds($unit) $net
        }
      }
    }
    gate {
      set unit [expr {[info exists gate_unit($name)] ? [lindex [lsort -unique $gate_unit($name)] 0] : "top"}]
      foreach {port_name net} [instance_nets $object($name) 0] {
        if {$port_name eq "ENA"} {
          lappend seeds($unit) $net
        } elseif {$port_name eq "SE"} {
          lappend seeds(scan) $net
        }
      }
    }
  }
}
foreach port [get_ports -quiet *] {
  set pin [$top find_pin [get_full_name $port]]
  if {[$pin is_load]} {
    lappend seeds(outputs) [[$pin term] net]
  }
}
foreach unit [lsort [array names seeds]] {
  if {$unit ne "scan"} {
    label_back $seeds($unit) $unit
  }
}
label_back $seeds(scan) scan
puts "power: logic labelled from [array size seeds] units"

# Put each instance in one part
proc add_power {part values} {
  global parts
  if {![info exists parts($part)]} {
    set parts($part) {0 0.0 0.0 0.0 0.0}
  }
  lassign $parts($part) count internal switching leakage total
  lassign $values value_internal value_switching value_leakage value_total
  set parts($part) [list [incr count] [expr {$internal + $value_internal}] [expr {$switching + $value_switching}] \
    [expr {$leakage + $value_leakage}] [expr {$total + $value_total}]]
}
array set parts {}
foreach name [array names kind] {
  set values [sta::instance_power $object($name) $scene]
  if {$kind($name) eq "macro"} {
    set part "h|macros"
  } elseif {[info exists clock_part($name)]} {
    lassign $clock_part($name) port tree_part cell_kind gate
    if {$port eq "ring_clk"} {
      set part "b|ring_clk tree, buffers and gates"
    } elseif {$tree_part eq "ungated" && $name in $root_gate_names} {
      set part "a|root clock gates"
    } elseif {$tree_part eq "ungated" && $cell_kind eq "gate"} {
      set part "a|other clock gates on the ungated tree"
    } elseif {$tree_part eq "ungated"} {
      regsub {_?[0-9].*$} $name {} prefix
      set part "a|ungated tree buffers, $prefix*"
    } elseif {$gate in $root_gate_names} {
      set part "b|below the root gates, [expr {$cell_kind eq {gate} ? {gates} : {buffers}}]"
    } else {
      set part "b|below the other gates, buffers"
    }
  } elseif {$kind($name) eq "register"} {
    if {![info exists register_clock($name)]} {
      error "power: register $name is on neither clock tree"
    }
    lassign $register_clock($name) port tree_part gate
    if {$port eq "core_clk" && $tree_part eq "ungated"} {
      set part "a|registers without a gate, [unit_of $name]"
    } elseif {$port eq "ring_clk"} {
      set part "f|registers on ring_clk"
    } elseif {$gate in $root_gate_names} {
      set part "f|registers below the root gates"
    } else {
      set part "f|registers below the other gates"
    }
  } elseif {$kind($name) eq "gate"} {
    error "power: clock gate $name is on neither clock tree"
  } elseif {[info exists port_bus($name)]} {
    regsub {[0-9].*$} $name {} prefix
    if {$prefix ni {input hold}} {
      set prefix repair
    }
    set part "c|$port_bus($name) ports, $prefix buffers"
  } else {
    set units [lsort -unique [expr {[info exists labels($name)] ? $labels($name) : {}}]]
    if {[llength $units] > 1} {
      set units [lsearch -all -inline -not -exact $units scan]
    }
    if {[string match hold* $name]} {
      set part "e|hold buffers on register paths"
    } elseif {$units eq "intake"} {
      set part "d|intake logic"
    } elseif {[llength $units] == 0} {
      set part "e|logic feeding nothing"
    } elseif {[llength $units] == 1} {
      set part "e|$units logic"
    } else {
      set part "e|logic shared by units"
    }
  }
  add_power $part $values
}

# Check the parts against the design total
set design [sta::design_power $scene]
set design_total [lindex $design 3]
set design_leakage [lindex $design 2]
set sum 0.0
set sum_leakage 0.0
foreach part [array names parts] {
  set sum [expr {$sum + [lindex $parts($part) 4]}]
  set sum_leakage [expr {$sum_leakage + [lindex $parts($part) 3]}]
}
if {abs($sum - $design_total) > 1e-4 * $design_total} {
  error "power: the parts add up to $sum W, the design to $design_total W"
}
set cells [expr {$design_total - [lindex $parts(h|macros) 4]}]

# Print the parts and the group sums
set group_names {
  a "Ungated core clock tree"
  b "Gated clock trees"
  c "Port input buffers"
  d "Intake logic"
  e "Other logic"
  f "Gated registers"
  h "Macros"
}
set stream [open $groups_file w]
set header [format "%-52s %7s %10s %10s %10s %10s %7s" part cells internal_mW switching_mW leakage_mW total_mW cells_%]
puts $stream $header
puts "power: $header"
foreach {group title} $group_names {
  set group_sum {0 0.0 0.0 0.0 0.0}
  set members [lsort -real -decreasing -index 1 [lmap part [array names parts "$group|*"] {list $part [lindex $parts($part) 4]}]]
  foreach member $members {
    set part [lindex $member 0]
    lassign $parts($part) count internal switching leakage total
    set line [format "  %-50s %7d %10.4f %10.4f %10.4f %10.4f %7.2f" [lindex [split $part |] 1] $count \
      [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
      [expr {$group eq "h" ? 0.0 : 100.0 * $total / $cells}]]
    puts $stream $line
    puts "power: $line"
    set group_sum [lmap old $group_sum new $parts($part) {expr {$old + $new}}]
  }
  lassign $group_sum count internal switching leakage total
  set line [format "%s %-50s %7d %10.4f %10.4f %10.4f %10.4f %7.2f" $group $title [expr {int($count)}] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {$group eq "h" ? 0.0 : 100.0 * $total / $cells}]]
  puts $stream $line
  puts "power: $line"
}
set line [format "%-52s %7s %10s %10s %10.4f %10.4f" "standard cells" "" "" "" [expr {1e3 * ($design_leakage - [lindex $parts(h|macros) 3])}] [expr {1e3 * $cells}]]
puts $stream $line
puts "power: $line"
close $stream
puts "power: groups written"
