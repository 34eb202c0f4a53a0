# Capelin-RPE abstract read-back

source flow/setup.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "views: PASS abstract $name: $detail"
  } else {
    puts "views: FAIL abstract $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# Read the kit's technology and the abstract
read_lef $tech_lef
read_lef $views/${design}.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views: FAIL abstract: no macro $design in $views/${design}.lef"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts "views: abstract $design read, [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstruction shapes"

# Check the size against the frozen die, in dbu
set die_width 173664
set die_height 231120
result size [expr {$width == $die_width && $height == $die_height && [$master getType] eq "BLOCK"}] \
  "[microns $width] x [microns $height] um, class [$master getType], die [microns $die_width] x [microns $die_height] um"

# Read the block's ports from the netlist's port list
set stream [open $work/ports.txt]
set ports [split [string trim [read $stream]] "\n"]
close $stream

# Check every signal pin against the side and layers that the floorplan gives its port
set sides {
  {fill_* west {M4 M6}} {req_* west {M4 M6}} {job_* north {M5 M7}} {res_* east {M4 M6}}
  {ring_* south {M5 M7}} {scan_* south {M5 M7}} {core_clk south {M5 M7}} {core_rst_n south {M5 M7}}
}
set problems {}
set signal_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  lappend signal_pins $name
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
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set on_edge [switch $side {
        west { expr {[$box xMin] == 0} }
        east { expr {[$box xMax] == $width} }
        north { expr {[$box yMax] == $height} }
        south { expr {[$box yMin] == 0} }
      }]
      if {!$on_edge || $layer ni $layers} {
        lappend problems "$name on $layer at ([microns [$box xMin]], [microns [$box yMin]]) off the $side edge"
      }
      set along($name) [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    }
  }
  if {$shapes == 0} {
    lappend problems "$name has no shape"
  }
}
foreach {bus bits} {fill_data 384 req_data 40 job_data 128 res_data 96 scan_in 16 scan_out 16} {
  for {set bit 1} {$bit < $bits} {incr bit} {
    set this "$bus\[$bit\]"
    set last "$bus\[[expr {$bit - 1}]\]"
    if {[info exists along($this)] && [info exists along($last)] && $along($this) <= $along($last)} {
      lappend problems "$this out of bit order"
      break
    }
  }
}
result pins [expr {[llength $problems] == 0}] "[llength $signal_pins] signal pins[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : " on their sides and layers, buses in bit order"}]"

# Check that the pins are exactly the netlist's ports
set missing {}
foreach name $ports {
  if {$name ni $signal_pins} {
    lappend missing $name
  }
}
set extra {}
foreach name $signal_pins {
  if {$name ni $ports} {
    lappend extra $name
  }
}
set detail "[llength $ports] port bits in the netlist, [llength $missing] without a pin, [llength $extra] pins without a port"
if {[llength $missing] || [llength $extra]} {
  append detail ": [lrange [concat $missing $extra] 0 4]"
}
result ports [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] $detail

# Check that each supply has pins on the M9 straps, where the chip's grid lands
set problems {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    lappend problems "no pin $net"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr straps
      }
    }
  }
  if {$straps == 0} {
    lappend problems "$net has no M9 shape"
  }
  set count($net) $straps
}
result supplies [expr {[llength $problems] == 0}] \
  "[expr {[llength $problems] ? [join $problems {, }] : "VDD $count(VDD) and VSS $count(VSS) M9 straps"}]"

# Return the area of a layer's obstructions inside the die, in square dbu. The boxes may overlap, so
# the area is summed over the grid that their edges cut the die into.
proc covered_area {boxes} {
  global width height
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {min(max($x1, 0), $width)}] [expr {min(max($x2, 0), $width)}]
    lappend ys [expr {min(max($y1, 0), $height)}] [expr {min(max($y2, 0), $height)}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set bottom [lindex $ys [expr {$j - 1}]]
      set top [lindex $ys $j]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $left && $right <= $x2 && $y1 <= $bottom && $top <= $y2} {
          set area [expr {$area + double($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

# Check that the obstructions cover the whole die on every routing layer, so that no chip wire
# crosses the block below the grid
set layer_boxes [dict create]
foreach box [$master getObstructions] {
  dict lappend layer_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set problems {}
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $routing_layers {
  if {![dict exists $layer_boxes $layer]} {
    lappend problems "$layer has no obstruction"
    continue
  }
  set share [expr {[covered_area [dict get $layer_boxes $layer]] / (double($width) * $height)}]
  if {$share < 1.0} {
    lappend problems "$layer [format %.2f [expr {100 * $share}]]% covered"
  }
}
result obstructions [expr {[llength $problems] == 0}] \
  "[expr {[llength $problems] ? [join $problems {, }] : "the whole die on $routing_layers"}]"

if {$failures} {
  puts "views: FAIL abstract ($failures checks)"
  exit 1
}
puts "views: PASS abstract"
