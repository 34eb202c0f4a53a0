# Capelin-RPE floorplan

source flow/setup.tcl
source flow/scan.tcl
set out_dir $build_dir/floorplan
file mkdir $out_dir
set_thread_count $threads

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth/${design}_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Swap the flops for scan flops before sizing the core, so that the area includes scan
set scan_master [$db findMaster $scan_flop_cell]
set reset_flops [scan_swap $block $scan_master {core_rst_n ring_rst_n}]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set cell_count 0
array set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    incr counts([$master getName])
  }
}
set flops [block_flops $block]

# Place the fixed core on the die and report the utilization that the netlist gives it
set core_x1 $die_margin
set core_y1 $die_margin
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x2 + $die_margin}] [expr {$core_y2 + $die_margin}]] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by their place in the buffers
proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $name in [split [$inst getName] "./"]} {
      return $inst
    }
  }
  error "floorplan: no macro instance $name"
}

# Place the macro rows: list 0 and O_0 along the north edge, list 1 and O_1 mirrored along the south edge
set window [$db findMaster $window_master]
set original [$db findMaster $original_master]
set window_width [expr {[$window getWidth] / 1000.0}]
set window_height [expr {[$window getHeight] / 1000.0}]
set original_width [expr {[$original getWidth] / 1000.0}]
set original_height [expr {[$original getHeight] / 1000.0}]
set channel [expr {($core_width - 3 * $window_width - $original_width) / 4.0}]
if {$channel < 10.0} {
  error "floorplan: channels of $channel um leave no room for the macro pins"
}

# The macro pins sit on M4 tracks only if the north row's origin lies on the M4 pitch, so it may end
# up to one pitch below the core edge
set m4_pitch [expr {[[[$block getTech] findLayer M4] getPitch] / 1000.0}]
proc pitch_floor {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
foreach {row_list y_window y_original orientation} [list \
    0 [pitch_floor [expr {$core_y2 - $window_height}] $m4_pitch] [pitch_floor [expr {$core_y2 - $original_height}] $m4_pitch] R0 \
    1 $core_y1 $core_y1 MX] {
  for {set k 0} {$k < 3} {incr k} {
    set x [expr {$core_x1 + ($k + 1) * $channel + $k * $window_width}]
    place_macro -macro_name [[find_macro $block W${row_list}_$k] getName] -location [list $x $y_window] -orientation $orientation
  }
  set x [expr {$core_x2 - $original_width}]
  place_macro -macro_name [[find_macro $block O_$row_list] getName] -location [list $x $y_original] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around the macros and add taps, with endcaps in the short rows beside them
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Limit the channels between macros to half density in global placement, so their pin nets, read registers
# and buffers find room. The blockages are soft because legalization takes any blockage as full.
set band_y1 [expr {$core_y1 + $window_height}]
set band_y2 [pitch_floor [expr {$core_y2 - $window_height}] $m4_pitch]
set dbu [$block getDbUnitsPerMicron]
for {set k 0} {$k < 4} {incr k} {
  set x1 [expr {round(($core_x1 + $k * ($channel + $window_width)) * $dbu)}]
  set x2 [expr {$x1 + round($channel * $dbu)}]
  foreach {y1 y2} [list $band_y2 $core_y2 $core_y1 $band_y1] {
    set blockage [odb::dbBlockage_create $block $x1 [expr {round($y1 * $dbu)}] $x2 [expr {round($y2 * $dbu)}]]
    $blockage setMaxDensity $channel_density
    $blockage setSoft
  }
}

# Place a group of pins along one edge, in bit order and centred on a point, alternating two layers
proc place_pin_group {block names edge centre layers} {
  global pin_pitch
  set die [$block getDieArea]
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $pin_pitch / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set offset [expr {$start + $index * $pin_pitch}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / 1000.0}] $offset] }
      east { set location [list [expr {[$die xMax] / 1000.0}] $offset] }
      north { set location [list $offset [expr {[$die yMax] / 1000.0}]] }
      south { set location [list $offset [expr {[$die yMin] / 1000.0}]] }
    }
    set width [expr {[[[$block getTech] findLayer $layer] getWidth] / 1000.0}]
    if {$edge in {west east}} {
      set size [list $pin_pitch $width]
    } else {
      set size [list $width $pin_pitch]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Return the ports of a bus, bit 0 first
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Every pin lands on its layer's nearest track, so the snap notes are left out of the log
suppress_message PPL 70

# Place the pins: fill and request west, job north, result east, ring, test and core south
set middle_y [expr {($core_y1 + $core_y2) / 2.0}]
set fill_pins [concat fill_valid [bus fill_data 384]]
set request_pins [concat req_valid req_ready [bus req_data 40]]
set west_span [expr {([llength $fill_pins] + [llength $request_pins]) * $pin_pitch}]
set fill_centre [expr {$middle_y - $west_span / 2.0 + [llength $fill_pins] * $pin_pitch / 2.0}]
set request_centre [expr {$middle_y + $west_span / 2.0 - [llength $request_pins] * $pin_pitch / 2.0}]
place_pin_group $block $fill_pins west $fill_centre $horizontal_pin_layers
place_pin_group $block $request_pins west $request_centre $horizontal_pin_layers
place_pin_group $block [concat res_valid res_ready [bus res_data 96]] east $middle_y $horizontal_pin_layers

# Return the centre of channel k, counting from the west edge
proc channel_centre {k} {
  global core_x1 channel window_width
  return [expr {$core_x1 + $k * ($channel + $window_width) + $channel / 2.0}]
}
place_pin_group $block [concat job_valid job_ready job_first [bus job_data 128]] north [channel_centre 2] $vertical_pin_layers
place_pin_group $block {ring_clk ring_rst_n ring_in ring_out ring_shift ring_update} south [channel_centre 1] $vertical_pin_layers
place_pin_group $block {core_clk core_rst_n} south [channel_centre 2] $vertical_pin_layers
place_pin_group $block [concat scan_en scan_mode [bus scan_in 16] [bus scan_out 16]] south [channel_centre 3] $vertical_pin_layers

# Check that every pin is placed
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Report the floorplan
set report [open $out_dir/floorplan.rpt w]
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "flops [llength $flops]"
puts $report "scan_flops [expr {[llength $flops] - [llength $reset_flops]}]"
puts $report "unscanned_flops [llength $reset_flops]"
set gated [gated_flops $flops]
puts $report "gated_flops $gated"
puts $report "gated_flop_share_pct [format %.1f [expr {100.0 * $gated / [llength $flops]}]]"
puts $report "clock_gates [expr {[info exists counts($clock_gate_cell)] ? $counts($clock_gate_cell) : 0}]"
puts $report "core_um [format %.3f $core_width] x [format %.3f $core_height]"
puts $report "core_area_um2 [format %.1f [expr {$core_width * $core_height}]]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "channel_um [format %.3f $channel]"
puts $report "band_um [format %.3f [expr {$band_y2 - $band_y1}]]"
foreach master [lsort [array names counts]] {
  puts $report "cell $master $counts($master)"
}
close $report
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, channels [format %.2f $channel] um, band [format %.2f [expr {$band_y2 - $band_y1}]] um"

write_db $out_dir/${design}_floorplan.odb
