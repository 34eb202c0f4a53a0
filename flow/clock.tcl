# Capelin-RPE clock tree

source flow/setup.tcl
source flow/helpers.tcl
set out_dir $build_dir/clock
file mkdir $out_dir
set_thread_count $threads

# Read the placed database with both corners
read_libraries $clock_vts $corners
read_db $build_dir/place/${design}_place.odb
set block [ord::get_db_block]
read_constraints sdc/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, whose resistance is well below the platform's clock wire figure
set_wire_rc -clock -layer $clock_wire_layer

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return whether a master is a clock gate
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Return the clock gates whose output reaches another clock gate through buffers
proc gates_of_gates {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set upstream [net_driver [[$inst findITerm CLK] getNet]]
    while {$upstream ne "NULL" && [regexp {^(BUF|INV)} [[$upstream getMaster] getName]]} {
      set upstream [net_driver [[$upstream findITerm A] getNet]]
    }
    if {$upstream ne "NULL" && [is_clock_gate $upstream] && $upstream ni $found} {
      lappend found $upstream
    }
  }
  return $found
}

# Find the clock root and the root gates
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set root_gates {}
foreach gate [gates_of_gates $block] {
  if {[[$gate findITerm CLK] getNet] eq $root_net} {
    lappend root_gates $gate
  }
}
if {[llength $root_gates] != 2} {
  error "clock: expected two root gates on core_clk, found [llength $root_gates]"
}

# Place the root gates beside the clock pin. The tree builder balances every sink of a net through
# the centre of its H-tree, so a gate left among the sinks pays the whole root tree before its own.
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set offset -2000
foreach gate $root_gates {
  $gate setLocation [expr {$pin_x + $offset}] [$core yMin]
  $gate setPlacementStatus PLACED
  incr offset 2000
}
detailed_placement
foreach gate $root_gates {
  lassign [$gate getOrigin] x y
  progress clock "root gate [$gate getName] at [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
}

# Split every large leaf gate into copies by position, each gating its own part of the registers.
# A gate over several hundred registers sits above a deep tree of its own, so its clock pin is
# clocked far ahead of its registers and its enable loses that time. The registers are halved
# along the longer side of their box, again and again, so that each copy serves a compact group:
# a cut along x alone left one copy over registers beside two macros 70 um apart.
proc bisect_loads {loads parts} {
  if {$parts < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set lower [expr {$parts / 2}]
  set cut [expr {[llength $loads] * $lower / $parts}]
  return [concat [bisect_loads [lrange $loads 0 [expr {$cut - 1}]] $lower] \
    [bisect_loads [lrange $loads $cut end] [expr {$parts - $lower}]]]
}

proc split_gate {block gate limit} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getOrigin] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set parts [expr {int(ceil(double([llength $loads]) / $limit))}]
  if {$parts < 2} {
    return 0
  }
  set master [$gate getMaster]
  set part 0
  foreach members [bisect_loads $loads $parts] {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$part"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr part
  }
  return $parts
}
set split 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && $inst ni $root_gates} {
    set parts [split_gate $block $inst $clock_gate_split]
    if {$parts} {
      progress clock "gate [$inst getName] split into $parts copies"
      incr split
    }
  }
}

# Put every clock gate on the tree's threshold voltage
set gate_master [[ord::get_db] findMaster $clock_tree_gate_cell]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement
global_connect

# Take the macro clock pins off the tree; they are hung back on their own gated tree once it is built
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Build the trees of core_clk and ring_clk. Sub-tree insertion delay is left out of the balancing,
# because its delay buffers lengthened every branch to the deepest one. The branches are
# balanced below instead, one gate or leaf net at a time.
progress clock "tree synthesis"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load

# Hang the root gates on the clock port net, ahead of the root tree, and remove the tree
# buffers that fed them alone
foreach gate $root_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net
  while {$leaf_net ne $root_net && [llength [$leaf_net getITerms]] == 1} {
    set buffer [net_driver $leaf_net]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf_net
    set leaf_net $upstream
  }
}

# Insert repeaters at every reach on the wire from a point, given in dbu, to a load terminal, each on
# the straight line between them, and return how many
proc repeat_to {block source_x source_y load reach master prefix} {
  global repeater_count
  set box [$load getBBox]
  set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count [expr {int(ceil(double(abs($load_x - $source_x) + abs($load_y - $source_y)) / $reach)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / ($count + 1)}]
    incr repeater_count
    set repeater [odb::dbInst_create $block $master "${prefix}_$repeater_count"]
    set driven [odb::dbNet_create $block "${prefix}_net_$repeater_count"]
    $driven setSigType CLOCK
    [$repeater findITerm A] connect [$load getNet]
    $load disconnect
    $load connect $driven
    [$repeater findITerm Y] connect $driven
    $repeater setLocation [expr {int($source_x + $fraction * ($load_x - $source_x))}] [expr {int($source_y + $fraction * ($load_y - $source_y))}]
    $repeater setPlacementStatus PLACED
  }
  return $count
}
set repeater_count 0

# Buffer the long clock wires that the new root connections left
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Give the far registers and gates of each tree net a buffer of their own. The tree builder joins the sinks of
# its last level to the nearest branch buffer however far they lie: on the routed layout of the
# first pass, one branch buffer drove ten registers over 73 um of wire, and their clock pins
# slewed 106 ps at TT. The far sinks are halved along the longer side of their box until each
# group fits within the reach, and each group gets a buffer at its centre. Trunk buffers are left
# alone, since the tree builder spaces them on purpose.
proc far_groups {loads reach} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || $width + $height <= $reach} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $loads] / 2}]
  return [concat [far_groups [lrange $loads 0 [expr {$cut - 1}]] $reach] [far_groups [lrange $loads $cut end] $reach]]
}
set leaf_master [[ord::get_db] findMaster $clock_leaf_cell]
set leaf_reach [expr {int($clock_leaf_reach_um * 1000)}]
set leaf_count 0
set leaf_nets 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }
  if {[$net getSigType] ne "CLOCK" && ![is_clock_gate $driver]} {
    continue
  }
  lassign [$driver getOrigin] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getOrigin] x y
    if {abs($x - $dx) + abs($y - $dy) > $leaf_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    continue
  }
  incr leaf_nets

  # Hang the new buffers beside the branch buffer, on its input net, so that the far sinks keep the
  # depth of their neighbours. In series they came out a whole stage late, 37 ps at SS on the port
  # register intake.staging[152] (run s2). Below a clock gate they stay in series, to stay gated.
  set upstream $net
  if {![is_clock_gate $driver]} {
    set upstream [[$driver findITerm A] getNet]
  }
  foreach group [far_groups $far $leaf_reach] {
    set x 0
    set y 0
    foreach member $group {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    incr leaf_count
    set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_$leaf_count"]
    set driven [odb::dbNet_create $block "clock_leaf_net_$leaf_count"]
    $driven setSigType CLOCK
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $driven
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
progress clock "far sinks: $leaf_count leaf buffers on $leaf_nets tree nets, reach $clock_leaf_reach_um um"

# Put the buffers that clock registers back on LVT. They carry most of the tree's switching, and on
# SLVT the tree drew 10.39 mW at TT in the placement estimate against 8.89 mW on LVT (runs c20 and
# c17), while the stages above them give most of the latency that SLVT saves.
set leaf_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} $master -> base]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      incr leaf_swaps
      break
    }
  }
}
progress clock "$leaf_swaps buffers that clock registers put on LVT"
estimate_parasitics -placement

# Return the late clock arrival at a pin at the slow corner, in ps
proc late_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || [string match *INF* $value]} {
    return {}
  }
  return $value
}

# Return the clock sinks under core_clk, each as {pin_name kind anchor}. A register behind a leaf
# gate balances at the gate's clock pin, any other register at its own leaf net, a macro at its pin.
proc core_sinks {block root_gates macro_anchors} {
  global clock_source_cache early_flops
  array unset clock_source_cache
  set sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[lindex [clock_source $net] 0] ne "core_clk" || "[$inst getName]/CLK" in $early_flops} {
      continue
    }
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [is_clock_gate $driver] && $driver ni $root_gates} {
      lappend sinks [list "[$inst getName]/CLK" gate $driver]
    } else {
      lappend sinks [list "[$inst getName]/CLK" net $net]
    }
  }
  foreach entry $macro_anchors {
    set pin [lindex $entry 0]
    lappend sinks [list "[[$pin getInst] getName]/clk" macro $pin]
  }
  return $sinks
}

# Return the groups of sinks that share an anchor, each as {kind anchor pins mean_arrival}
proc sink_groups {sinks} {
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin_name kind anchor
    set arrival [late_arrival $pin_name]
    if {$arrival eq {}} {
      continue
    }
    dict lappend groups [list $kind $anchor] [list $pin_name $arrival]
  }
  set result {}
  dict for {key members} $groups {
    set total 0.0
    set pins {}
    foreach member $members {
      set total [expr {$total + [lindex $member 1]}]
      lappend pins [lindex $member 0]
    }
    lappend result [list {*}$key $pins [expr {$total / [llength $members]}]]
  }
  return $result
}

# Return the instance terminal of a pin named INSTANCE/TERMINAL
proc find_iterm {block pin_name} {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# Insert one buffer ahead of the load terminals, which share a net, at a point given in dbu, and
# return the new buffer's input terminal
proc pad_once {block loads x y} {
  global pad_master pad_count
  set net [[lindex $loads 0] getNet]
  incr pad_count
  while {[$block findInst "clock_pad_$pad_count"] ne "NULL"} {
    incr pad_count
  }
  set buffer [odb::dbInst_create $block $pad_master "clock_pad_$pad_count"]
  set driven [odb::dbNet_create $block "clock_pad_net_$pad_count"]
  $driven setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Return the flops that drive a root gate's enable, directly or through one cell
proc root_enable_flops {root_gates} {
  set found {}
  foreach gate $root_gates {
    set driver [net_driver [[$gate findITerm ENA] getNet]]
    set candidates [list $driver]
    if {$driver ne "NULL" && ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend candidates [net_driver [$iterm getNet]]
        }
      }
    }
    foreach candidate $candidates {
      if {$candidate ne "NULL" && [regexp {^(SDF|DFF)} [[$candidate getMaster] getName]]} {
        lappend found "[$candidate getName]/CLK"
      }
    }
  }
  return $found
}

# Return the cells on the clock path from the port to a pin, as counts of tree buffers, clock gates
# and pad buffers
proc clock_stages {block pin_name} {
  set buffers 0
  set gates 0
  set pads 0
  set net [[find_iterm $block $pin_name] getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    if {[is_clock_gate $driver]} {
      incr gates
      set net [[$driver findITerm CLK] getNet]
    } else {
      if {[string match clock_pad* [$driver getName]]} {
        incr pads
      } else {
        incr buffers
      }
      set net [[$driver findITerm A] getNet]
    }
    set driver [net_driver $net]
  }
  return [list $buffers $gates $pads]
}

# Write the latency of every register group and macro, with the cells and the distance from the
# clock pin to the group's first sink
proc report_groups {file groups target} {
  global block pin_x
  set pin_y [[$block getCoreArea] yMin]
  set stream [open $file w]
  puts $stream [format "%-8s %-50s %6s %8s %8s %7s %5s %4s %11s" kind anchor sinks mean_ps short_ps buffers gates pads distance_um]
  foreach group [lsort -real -index 3 $groups] {
    lassign $group kind anchor pins mean
    set name [expr {$kind eq "macro" ? [[$anchor getInst] getName] : [$anchor getName]}]
    set first [lindex $pins 0]
    lassign [clock_stages $block $first] buffers gates pads
    lassign [[[find_iterm $block $first] getInst] getOrigin] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    puts $stream [format "%-8s %-50s %6d %8.1f %8.1f %7d %5d %4d %11.1f" $kind $name [llength $pins] $mean [expr {$target - $mean}] $buffers $gates $pads $distance]
  }
  close $stream
}

# Pad every early branch to the target latency, in two passes: the second corrects the first with
# the delay per buffer that the first gave. The root gates' enable flops are left early, because
# their enables are timed against the root gates' early clock.
source flow/scan.tcl
set pad_master [[ord::get_db] findMaster $clock_pad_cell]
set pad_count 0
set pad_tolerance $clock_pad_tolerance_ps
set pad_step $clock_pad_step_ps
set early_flops [root_enable_flops $root_gates]
progress clock "root gate enables from [llength $early_flops] flops, left unpadded: $early_flops"
set macro_anchors {}
set target {}
foreach pass {1 2} {
  set groups [sink_groups [core_sinks $block $root_gates $macro_anchors]]
  if {$target eq {}} {
    set arrivals {}
    foreach group $groups {
      lassign $group kind anchor pins mean
      if {$kind ne "macro"} {
        lappend arrivals {*}[lrepeat [llength $pins] $mean]
      }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($clock_latency_percentile * [llength $arrivals])}]]
    progress clock "latency target [format %.1f $target] ps at the slow corner, percentile [format %.0f [expr {100 * $clock_latency_percentile}]] of the registers"
    report_groups $out_dir/latency_groups_tree.rpt $groups $target
  }
  set padded 0
  set added 0
  set delay_added 0.0
  foreach group $groups {
    lassign $group kind anchor pins mean
    set short [expr {$target - $mean}]
    if {$short < $pad_tolerance} {
      continue
    }
    set buffers [expr {min($clock_pad_limit, max(1, int(round($short / $pad_step))))}]
    switch $kind {
      gate {
        lassign [$anchor getOrigin] x y
        set loads [list [$anchor findITerm CLK]]
        for {set i 0} {$i < $buffers} {incr i} {
          set loads [list [pad_once $block $loads $x $y]]
        }
      }
      net {
        set loads {}
        foreach pin $pins {
          lappend loads [find_iterm $block $pin]
        }
        lassign [[net_driver $anchor] getOrigin] x y
        for {set i 0} {$i < $buffers} {incr i} {
          set loads [list [pad_once $block $loads $x $y]]
        }
      }
      macro {
        # Step the pads from the macro pin back towards its gate, so they also carry the clock across
        set inst [$anchor getInst]
        lassign [$inst getOrigin] x y
        set gate [lindex [lsearch -inline -index 0 $macro_anchors $anchor] 1]
        lassign [$gate getOrigin] gx gy
        set loads [list $anchor]
        for {set i 0} {$i < $buffers} {incr i} {
          set fraction [expr {$pass == 1 ? double($i) / $buffers : 0.0}]
          set loads [list [pad_once $block $loads [expr {int($x + $fraction * ($gx - $x))}] [expr {int($y + $fraction * ($gy - $y))}]]]
        }
      }
    }
    incr padded
    incr added $buffers
    set delay_added [expr {$delay_added + $short}]
  }
  progress clock "balancing pass $pass: $added pad buffers on $padded branches"
  estimate_parasitics -placement
  if {$pass == 1 && $added > 0} {
    # Measure the delay per buffer from the shortfall that the first pass removed
    set remaining 0.0
    foreach group [sink_groups [core_sinks $block $root_gates $macro_anchors]] {
      lassign $group kind anchor pins mean
      set remaining [expr {$remaining + max(0.0, $target - $mean)}]
    }
    set pad_step [expr {max(5.0, ($delay_added - $remaining) / $added)}]
    progress clock "balancing pass 1 left [format %.0f $remaining] ps of shortfall, [format %.1f $pad_step] ps a buffer"
  }
}

# Hang each macro on the tree of its own gate, at the net nearest to it that is clocked early
# enough, and pad it to lead the registers. A lead spares the hold buffers that a late macro
# needs on every input pin, and the address and data paths into the macros have the slack for it.
set macro_target [expr {$target - $clock_macro_lead_ps}]
set tree_nets {}
foreach entry $macro_pins {
  lassign $entry pin root
  if {[dict exists $tree_nets $root]} {
    continue
  }
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    set pin_name "[$driver getName]/[expr {[is_clock_gate $driver] ? {GCLK} : {Y}}]"
    lappend found [list $net $driver [late_arrival $pin_name]]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  dict set tree_nets $root $found
}

# Return the candidate nets of a macro's tree clocked before a time, nearest first
proc macro_candidates {tree pin latest} {
  lassign [[$pin getInst] getOrigin] x y
  set found {}
  foreach candidate $tree {
    lassign $candidate net driver arrival
    if {$arrival eq {} || $arrival > $latest} {
      continue
    }
    lassign [$driver getOrigin] dx dy
    lappend found [list [expr {abs($dx - $x) + abs($dy - $y)}] {*}$candidate]
  }
  return [lsort -integer -index 0 $found]
}

# Lay repeaters on the wire from a macro's hanging buffer to its clock pin at every reach, in place
# of any laid before, and return how many. Left as one wire, it read 180 ps at FF in the placement
# estimate and 35 ps less after routing (run r5), so the macro inputs got hold buffers for skew that
# the routed layout did not have.
proc lay_repeaters {block pin hanger} {
  global repeater_master macro_reach
  set driver [net_driver [$pin getNet]]
  while {$driver ne $hanger} {
    set net [$pin getNet]
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set driver [net_driver $upstream]
  }
  lassign [$hanger getOrigin] x y
  return [repeat_to $block $x $y $pin $macro_reach $repeater_master clock_macro]
}
set repeater_master [[ord::get_db] findMaster $clock_leaf_cell]
set macro_reach [expr {int($clock_macro_reach_um * 1000)}]

# Hang each macro through a buffer of its own beside the chosen net's driver, so that the long
# wire to the macro loads neither the net nor its registers. A macro that comes out late, with its
# repeaters, is moved to a nearer-the-root net, up to four times.
set hangers {}
foreach entry $macro_pins {
  lassign $entry pin root
  set choice [lindex [macro_candidates [dict get $tree_nets $root] $pin [expr {$macro_target - $clock_macro_wire_ps}]] 0]
  if {$choice eq {}} {
    error "clock: no net of the tree of [$root getName] is early enough for [[$pin getInst] getName]"
  }
  lassign $choice distance net driver arrival
  incr pad_count
  set buffer [odb::dbInst_create $block $pad_master "clock_pad_$pad_count"]
  set driven [odb::dbNet_create $block "clock_pad_net_$pad_count"]
  $driven setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $pin connect $driven
  lassign [$driver getOrigin] dx dy
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lay_repeaters $block $pin $buffer
  lappend hangers [list $pin $root $buffer $arrival]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach hanger $hangers {
    lassign $hanger pin root buffer hang_arrival
    set late [expr {[late_arrival "[[$pin getInst] getName]/clk"] - $macro_target}]
    if {$late > $pad_tolerance} {
      set choice [lindex [macro_candidates [dict get $tree_nets $root] $pin [expr {$hang_arrival - $late}]] 0]
      if {$choice ne {}} {
        lassign $choice distance net driver hang_arrival
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        lassign [$driver getOrigin] dx dy
        $buffer setLocation $dx $dy
        lay_repeaters $block $pin $buffer
        incr moved
      }
    }
    lappend next [list $pin $root $buffer $hang_arrival]
  }
  set hangers $next
  if {!$moved} {
    break
  }
}
set macro_repeaters 0
foreach hanger $hangers {
  set pin [lindex $hanger 0]
  set driver [net_driver [$pin getNet]]
  if {[string match clock_macro* [$driver getName]]} {
    set chain_net [$pin getNet]
    while {[string match clock_macro* [[net_driver $chain_net] getName]]} {
      incr macro_repeaters
      set chain_net [[[net_driver $chain_net] findITerm A] getNet]
    }
  }
  lappend macro_anchors [list $pin $driver]
}
estimate_parasitics -placement
progress clock "macros: hung with $macro_repeaters repeaters on the wires to their clock pins, reach $clock_macro_reach_um um"

# Pad the macros one buffer a round, stepping back from each pin towards the net that it hangs on
set macro_pads 0
set chains {}
foreach entry $macro_anchors {
  lassign $entry pin driver
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend chains [list $pin $driver [list $pin] $x $y]
}
for {set round 0} {$round < $clock_pad_limit} {incr round} {
  set next {}
  foreach chain $chains {
    lassign $chain pin driver loads x y
    if {[late_arrival "[[$pin getInst] getName]/clk"] >= $macro_target - $pad_tolerance} {
      continue
    }
    set loads [list [pad_once $block $loads $x $y]]
    lassign [$driver getOrigin] dx dy
    lappend next [list $pin $driver $loads [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]
    incr macro_pads
  }
  if {![llength $next]} {
    break
  }
  set chains $next
  estimate_parasitics -placement
}
progress clock "macros: $macro_pads pad buffers towards [format %.1f $macro_target] ps"
global_connect

# Return the core_clk registers on port paths: those whose D input an input port reaches, or that
# reach an output port, through logic alone
proc port_registers {block} {
  set found [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(fill|req|job|res)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      set key "$forward [$net getId]"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^ICG} $master]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Return the port registers grouped by clock net, each as {net registers mean}, and the mean of all
proc port_groups {block registers} {
  set groups [dict create]
  set total 0.0
  set count 0
  foreach name $registers {
    set arrival [late_arrival "$name/CLK"]
    if {$arrival eq {}} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups $net [list $name $arrival]
    set total [expr {$total + $arrival}]
    incr count
  }
  set result {}
  dict for {net members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend result [list $net [lmap member $members {lindex $member 0}] [expr {$sum / [llength $members]}]]
  }
  return [list $result [expr {$total / $count}] $count]
}

# Return the worst late slew at the clock pins of the registers, in ps, and the pin
proc worst_register_slew {block} {
  set worst 0.0
  set pin ""
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$iterm getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && ![string match *INF* $slew] && $slew > $worst} {
      set worst $slew
      set pin $name
    }
  }
  return [list $worst $pin]
}

# Balance the port registers as one group to their own mean, which sign-off holds within 5% of the
# period at every corner. The flow aims at a tighter band, because routing and extraction moved
# single registers by up to 20 ps against the flow's estimate. An early group gets pad buffers. A
# late group keeps its leaf buffer, which is made faster: an LVT leaf goes to SLVT, and an SLVT leaf
# moves one stage up its branch, never across a clock gate, and only if no register's clock slew
# then exceeds the worst before balancing. The registers themselves never move onto the net
# above: that net drives buffers across the branch, and registers hung on it see its slow edge.
set port_regs [port_registers $block]
set port_band_ps 22
lassign [worst_register_slew $block] slew_cap slew_cap_pin
progress clock "worst register clock slew before port balancing [format %.1f $slew_cap] ps at the slow corner ($slew_cap_pin)"
for {set round 1} {$round <= 3} {incr round} {
  lassign [port_groups $block $port_regs] groups port_mean port_count
  set sped 0
  set raised 0
  set kept 0
  set padded 0
  foreach group $groups {
    lassign $group net names mean
    set loads [lmap name $names {[$block findInst $name] findITerm CLK}]
    if {$mean > $port_mean + $port_band_ps} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF\w+)_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> base flavor]} {
        incr kept
        continue
      }
      if {$flavor eq "L"} {
        $driver swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        incr sped
        continue
      }
      set upper [net_driver [[$driver findITerm A] getNet]]
      if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
        incr kept
        continue
      }
      set below [[$driver findITerm A] getNet]
      set above [[$upper findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $above
      estimate_parasitics -placement
      lassign [worst_register_slew $block] slew slew_pin
      if {$slew > $slew_cap} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $below
        estimate_parasitics -placement
        incr kept
        continue
      }
      incr raised
    } elseif {$mean < $port_mean - $port_band_ps} {
      set buffers [expr {min($clock_pad_limit, max(1, int(round(($port_mean - $mean) / $pad_step))))}]
      set x 0
      set y 0
      foreach load $loads {
        lassign [[$load getInst] getOrigin] lx ly
        incr x $lx
        incr y $ly
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      for {set i 0} {$i < $buffers} {incr i} {
        set loads [list [pad_once $block $loads $x $y]]
      }
      incr padded $buffers
    }
  }
  estimate_parasitics -placement
  progress clock "port registers, round $round: $port_count at mean [format %.1f $port_mean] ps, $sped leaf buffers to SLVT, $raised leaf buffers moved up, $kept late groups kept, $padded pad buffers"
  if {!$sped && !$raised && !$padded} {
    break
  }
}
lassign [port_groups $block $port_regs] groups port_mean port_count
set port_spread 0.0
set port_worst ""
foreach name $port_regs {
  set arrival [late_arrival "$name/CLK"]
  if {$arrival ne {} && abs($arrival - $port_mean) > $port_spread} {
    set port_spread [expr {abs($arrival - $port_mean)}]
    set port_worst $name
  }
}
progress clock "port registers: $port_count at mean [format %.1f $port_mean] ps, farthest [format %.1f $port_spread] ps ($port_worst)"
lassign [worst_register_slew $block] slew slew_pin
progress clock "worst register clock slew after port balancing [format %.1f $slew] ps at the slow corner ($slew_pin)"

# Report the latency of every register group and macro before timing repair
set groups [sink_groups [core_sinks $block $root_gates $macro_anchors]]
report_groups $out_dir/latency_groups.rpt $groups $target
set means [lsort -real [lmap group $groups {lindex $group 3}]]
progress clock "group mean latency [format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]] ps against the target [format %.1f $target] ps"

# Legalize the tree and pad buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the propagated mean arrival
set ::clock_tree_built 1
read_constraints sdc/${design}_func.sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew_before_repair.rpt
report_clock_latency -digits 1 >> $out_dir/skew_before_repair.rpt
progress clock "before repair: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Save the tree before timing repair
write_db $out_dir/${design}_clock_tree.odb

# Repair functional setup at the slow corner and hold at the fast corner
progress clock "timing repair"
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_hold_at_pins hold_delay $hold_margin_ps [expr {$hold_margin_ps + $hold_margin_step_ps}] $setup_margin_ps {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
progress clock "after functional repair: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Legalize
detailed_placement
check_placement -verbose

# Report both corners in functional mode with propagated clocks
estimate_parasitics -placement
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set pads 0
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clock_pad* [$inst getName]]} {
    incr pads
  } elseif {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
progress clock "setup WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, hold WNS [format %.1f $hold] ps, $pads pad buffers, $buffers hold buffers"
set figures [open $out_dir/clock.rpt w]
puts $figures "latency_target_ps [format %.1f $target]"
puts $figures "group_latency_min_ps [format %.1f [lindex $means 0]]"
puts $figures "group_latency_max_ps [format %.1f [lindex $means end]]"
puts $figures "wns_ps [format %.1f $worst]"
puts $figures "tns_ps [format %.1f $total]"
puts $figures "hold_wns_ps [format %.1f $hold]"
puts $figures "port_registers $port_count"
puts $figures "port_mean_ps [format %.1f $port_mean]"
puts $figures "port_spread_ps [format %.1f $port_spread]"
puts $figures "pad_buffers $pads"
puts $figures "hold_buffers $buffers"
puts $figures "instances [llength [$block getInsts]]"
close $figures

write_db $out_dir/${design}_clock_func.odb
