# Floorplan and scan check

source flow/setup.tcl
set placed_db $::env(RPE_CHECK_DB)
set floorplan_db $build_dir/floorplan/${design}_floorplan.odb
if {[info exists ::env(RPE_CHECK_FLOORPLAN_DB)]} {
  set floorplan_db $::env(RPE_CHECK_FLOORPLAN_DB)
}
set failures 0

# Record one result
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

read_db $placed_db
set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $placed_db, [llength [$block getInsts]] instances"

# Flow settings
result settings [expr {$utilization == 0.52 && abs($height_per_width - 4.0 / 3.0) < 1e-9 && $signal_layers eq "M2-M7"}] \
  "utilization $utilization, height per width [format %.4f $height_per_width], signal layers $signal_layers, clock layers $clock_layers"

# Start utilization: cells and macros of the floorplan over its core
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set start_core [$start_block getCoreArea]
set start_share [expr {$used / (double([$start_core dx]) * [$start_core dy])}]
result utilization [expr {abs($start_share - $utilization) <= 0.01}] "[format %.2f [expr {100 * $start_share}]]% at the floorplan"

# Outline: 4 : 3 with the long edges west and east, the die a small margin around the core
set ratio [expr {double([$core dy]) / [$core dx]}]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
result outline [expr {abs($ratio - 4.0 / 3.0) < 0.01 && [tcl::mathfunc::max {*}$margins] <= 5000}] \
  "core [microns [$core dx]] x [microns [$core dy]] um, height per width [format %.3f $ratio], die margins [lmap margin $margins {microns $margin}] um"

# Frozen outline: the die and core of RTL freeze, in dbu
set frozen_die {0 0 173664 231120}
set frozen_core {1080 1080 172584 230040}
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set placed_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result frozen_outline [expr {$placed_die eq $frozen_die && $placed_core eq $frozen_core}] \
  "die [lmap value $placed_die {microns $value}] um, core [lmap value $placed_core {microns $value}] um, frozen die [lmap value $frozen_die {microns $value}] um"

# Macros: rows, order, orientation and pin side
set m4_pitch [[$tech findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macros [lappend macros $inst]
  }
}
proc macro_named {macros name} {
  foreach inst $macros {
    if {$name in [split [$inst getName] "./"]} {
      return $inst
    }
  }
  return ""
}
set problems {}
foreach {row_list orientation} {0 R0 1 MX} {
  set previous ""
  foreach name [list W${row_list}_0 W${row_list}_1 W${row_list}_2 O_$row_list] {
    set inst [macro_named $macros $name]
    if {$inst eq ""} {
      lappend problems "$name missing"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name is [$inst getOrient], not $orientation"
    }
    if {$row_list == 0 && [$core yMax] - [$box yMax] >= $m4_pitch} {
      lappend problems "$name is off the north edge"
    }
    if {$row_list == 1 && [$box yMin] != [$core yMin]} {
      lappend problems "$name is off the south edge"
    }
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
      lappend problems "$name is not east of [$previous getName]"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] != [$box xMin]} {
        lappend problems "$name pin [$mterm getName] does not face west"
        break
      }
    }
    set previous $inst
  }
  set east [macro_named $macros O_$row_list]
  if {$east ne "" && [[$east getBBox] xMax] != [$core xMax]} {
    lappend problems "O_$row_list is not flush with the east edge"
  }
}
result macros [expr {[llength $macros] == 8 && [llength $problems] == 0}] \
  "[llength $macros] macros[expr {[llength $problems] ? ", [join $problems {, }]" : ", rows north R0 and south MX, pins west"}]"

# Channels: equal, at least 10 um, each under a soft blockage at the set density
set problems {}
set widths {}
foreach row_list {0 1} {
  set edge [$core xMin]
  foreach name [list W${row_list}_0 W${row_list}_1 W${row_list}_2 O_$row_list] {
    set inst [macro_named $macros $name]
    if {$inst eq ""} {
      continue
    }
    lappend widths [microns [expr {[[$inst getBBox] xMin] - $edge}]]
    set edge [[$inst getBBox] xMax]
  }
}
if {[llength $widths] && ([tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] > 0.1 || [tcl::mathfunc::min {*}$widths] < 10.0)} {
  lappend problems "channel widths $widths um"
}
set covered 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] == $channel_density} {
    incr covered
  }
}
if {$covered != 8} {
  lappend problems "$covered soft channel blockages at $channel_density%, not 8"
}
result channels [expr {[llength $problems] == 0}] \
  "[expr {[llength $widths] ? "[format %.2f [lindex $widths 0]] um" : "none"}][expr {[llength $problems] ? ", [join $problems {, }]" : ", 8 soft blockages at $channel_density%"}]"

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * 1000) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# Pins: side, layer and bit order of every port
set sides {
  {fill_* west {M4 M6}} {req_* west {M4 M6}} {job_* north {M5 M7}} {res_* east {M4 M6}}
  {ring_* south {M5 M7}} {scan_* south {M5 M7}} {core_clk south {M5 M7}} {core_rst_n south {M5 M7}}
}
set problems {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq ""} {
    lappend problems "$name has no side"
    continue
  }
  lassign $rule pattern side layers
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [switch $side {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        north { expr {[$box yMax] == [$die yMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
      }]
      if {!$on_edge || $layer ni $layers} {
        lappend problems "$name on $layer off the $side edge"
      }
      set along($name) [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
      incr placed
    }
  }
}
foreach {bus width} {fill_data 384 req_data 40 job_data 128 res_data 96 scan_in 16 scan_out 16} {
  for {set bit 1} {$bit < $width} {incr bit} {
    set this "$bus\[$bit\]"
    set last "$bus\[[expr {$bit - 1}]\]"
    if {[info exists along($this)] && [info exists along($last)] && $along($this) <= $along($last)} {
      lappend problems "$this out of bit order"
      break
    }
  }
}
result pins [expr {[llength $problems] == 0}] "$placed pin shapes[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : " on their sides and layers, buses in bit order"}]"

# Trace a net back to the clock port behind buffers and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set upstream [$inst findITerm $input]
      if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
        return ""
      }
      return [clock_port [$upstream getNet]]
    }
  }
  return ""
}

# Return the flop that drives a net, through buffers and inverters
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        return [net_source [[$inst findITerm A] getNet]]
      }
      if {[regexp {^(DFF|SDF)} $master]} {
        return $inst
      }
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Return the scan inputs and ports that a net reaches through buffers
proc downstream {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [concat $found [downstream [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# Scan: 16 chains from scan_in[i] to scan_out[i], each on one clock, covering every scan flop
set scan_enable [[$block findBTerm scan_en] getNet]
set problems {}
set in_chain {}
set summary {}
for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
  set expected [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  set reached [downstream [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  set ends ""
  while {1} {
    set next [lsearch -all -inline -glob $reached *dbInst*]
    set ports [lsearch -all -inline -glob $reached scan_out*]
    if {[llength $ports]} {
      set ends [lindex $ports 0]
    }
    if {[llength $next] != 1 || [lindex $next 0] in $in_chain} {
      if {[llength $next] > 1} {
        lappend problems "chain $chain forks after $length flops"
      }
      break
    }
    set next [lindex $next 0]
    lappend in_chain $next
    incr length
    set last $next
    set clock [clock_port [[$next findITerm CLK] getNet]]
    if {$clock ne $expected} {
      lappend problems "chain $chain holds [$next getName] on '$clock'"
    }
    if {[[$next findITerm SE] getNet] ne $scan_enable} {
      lappend problems "[$next getName] SE is not on scan_en"
    }
    set reached [downstream [[$next findITerm QN] getNet]]
  }
  if {$ends ne "scan_out\[$chain\]" || $length == 0} {
    lappend problems "chain $chain ends at '$ends' after $length flops"
  } elseif {$last ne ""} {
    set source [net_source [[$last findITerm D] getNet]]
    if {[string match *dbInst* $source]} {
      set source_clock [clock_port [[$source findITerm CLK] getNet]]
      if {$source_clock ne "" && $source_clock ne $expected} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  lappend summary "$chain:$length"
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  } elseif {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    lappend problems "clock gate [$inst getName] SE is not on scan_en"
  }
}
if {[llength $in_chain] != $scan_flops} {
  lappend problems "[llength $in_chain] of $scan_flops scan flops in chains"
}
if {$plain_flops > 4} {
  lappend problems "$plain_flops flops without scan, more than the reset synchronizers"
}
result scan [expr {[llength $problems] == 0}] \
  "[expr {$core_chains + 1}] chains (chain:length $summary), $scan_flops scan flops, $plain_flops unscanned[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : ""}]"

# Routing layers: supply wires on M1, M2 and M5 to M9 (via fill aside), no signal wire before routing
set supply_layers {}
set signal_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    lappend signal_wires [$net getName]
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
result layers [expr {$supply_layers eq {M1 M2 M5 M6 M7 M8 M9} && [llength $signal_wires] == 0}] \
  "supply on $supply_layers, [llength $signal_wires] routed signal nets before routing"

# Lane region: cell area under 60% of the band between the macro rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bottom [$core yMin]
set top [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMax] < $middle} {
    set bottom [expr {max($bottom, [$box yMax])}]
  } else {
    set top [expr {min($top, [$box yMin])}]
  }
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![$master isBlock] && $y > $bottom && $y < $top} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {$area / (double([$core dx]) * ($top - $bottom))}]
result lane_density [expr {$density <= $lane_density_limit}] \
  "[format %.1f [expr {100 * $density}]]% of the [microns [expr {$top - $bottom}]] um band, limit [expr {100 * $lane_density_limit}]%"

if {$failures} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
