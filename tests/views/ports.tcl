# Capelin-RPE port slack of the block or of its timing model

source flow/setup.tcl
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set clock_ports {core_clk ring_clk}

# The kit's Liberty gives timing groups on some output pins, and both corners' macro views share a
# library name; the timer notes each of these, which says nothing about the views
suppress_msg 1212 1140

# Read the kit at this corner, then the block flat with its parasitics, or the model in its wrapper.
# The block is first timed as the model was written, without derates and input drivers.
foreach vt {LVT RVT SLVT} {
  foreach library [liberty_files $vt $corner] {
    read_liberty $library
  }
}
if {$side eq "block"} {
  foreach library $macro_libs {
    read_liberty $library
  }
  read_verilog $views/${design}.v
  link_design $design
  read_spef $views/${design}.spef
  read_sdc $work/block.sdc
} else {
  read_liberty $views/${design}_${corner}.lib
  read_verilog $work/wrapper.v
  link_design ${design}_wrapper
  read_sdc $work/wrapper_${corner}.sdc
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Return a port's worst setup and hold slack, or INF for an input that drives nothing. The netlist
# names each port's net after the port.
proc port_slack {port} {
  if {[get_property $port direction] eq "input"} {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
      return {INF INF}
    }
  }
  return [list [get_property $port slack_max] [get_property $port slack_min]]
}

# Write the worst setup and hold slack of every port but the clocks, and for the block the earliest
# and latest arrival at each output
set out [open $work/${side}_${corner}.txt w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $out "port $name [port_slack $port]"
  if {$side eq "block" && [get_property $port direction] eq "output"} {
    set pin [sta::find_pin $name]
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend arrivals [get_property $pin $property]
    }
    puts $out "arrival $name $arrivals"
  }
  incr count
}

# Give the clock arrival at each register that a budget counts from, for the wrapper's budgets
if {$side eq "block"} {
  set requests [open $work/registers.txt]
  foreach line [split [read $requests] "\n"] {
    switch [lindex $line 0] {
      reference {
        set pin [get_pins [lindex $line 1]]
        puts $out "reference [lindex $line 1] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
      }
      from {
        set end [lindex [find_timing_paths -from [get_ports [lindex $line 1]] -path_delay max] 0]
        set instance [[[$end vertex] pin] instance]
        set clock_pin [get_pins [get_full_name $instance]/CLK]
        puts $out "register [lindex $line 1] [get_full_name $clock_pin] [get_property $clock_pin arrival_min_rise]"
      }
      to {
        set end [lindex [find_timing_paths -to [get_ports [lindex $line 1]] -path_delay max] 0]
        set clock_pin ""
        foreach pin [[$end path] pins] {
          if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
            break
          }
        }
        if {$clock_pin eq ""} {
          puts "views: FAIL no register launches the path to [lindex $line 1]"
          exit 1
        }
        puts $out "register [lindex $line 1] [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]"
      }
    }
  }
  close $requests
}

# Add the derates and input drivers back and write the block's sign-off slack beside
if {$side eq "block"} {
  read_sdc $work/block_extra.sdc
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      puts $out "signoff $name [port_slack $port]"
    }
  }
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}
close $out
puts "views: $side at $corner, $count ports written"
