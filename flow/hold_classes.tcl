# Capelin-RPE hold buffers by path

source flow/setup.tcl
source flow/helpers.tcl
set_thread_count $threads
foreach name {RPE_HOLD_DATABASE RPE_HOLD_PARASITICS RPE_HOLD_FUNCTIONAL RPE_HOLD_CLOCK RPE_HOLD_REPORT} {
  if {![info exists ::env($name)]} {
    error "hold: $name is not set"
  }
}
set database $::env(RPE_HOLD_DATABASE)
set parasitics $::env(RPE_HOLD_PARASITICS)
set report_file $::env(RPE_HOLD_REPORT)
foreach file [list $database $::env(RPE_HOLD_FUNCTIONAL) $::env(RPE_HOLD_CLOCK)] {
  if {![file exists $file]} {
    error "hold: no file $file"
  }
}
if {$parasitics ni {placement extract} && ![file exists $parasitics]} {
  error "hold: RPE_HOLD_PARASITICS is neither placement, extract nor a SPEF file: $parasitics"
}
set hold_patterns {hold* shift_hold* eco_hold*}

# Take the hold uncertainty from the constraints, since the path ends give it only summed with CRPR
set stream [open sdc/${design}_func.sdc]
set uncertainties [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+)} [read $stream]]
close $stream
set hold_uncertainty [lsort -unique [lmap {line value} $uncertainties {set value}]]
if {[llength $hold_uncertainty] != 1} {
  error "hold: expected one hold uncertainty for every clock in sdc/${design}_func.sdc, found '$hold_uncertainty'"
}

proc is_hold_buffer {name} {
  global hold_patterns
  foreach pattern $hold_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# List the hold buffers of the clock stage after functional repair, and at its end. A buffer that
# the first lacks came from shift-mode repair, one that both lack from a later stage.
proc hold_names {file} {
  set names [dict create]
  set other [odb::dbDatabase_create]
  odb::read_db $other $file
  foreach inst [[[$other getChip] getBlock] getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $other
  progress hold "[dict size $names] hold buffers in $file"
  return $names
}
set functional_names [hold_names $::env(RPE_HOLD_FUNCTIONAL)]
set clock_names [hold_names $::env(RPE_HOLD_CLOCK)]

proc origin {name} {
  global functional_names clock_names
  if {[dict exists $functional_names $name]} {
    return clock
  }
  if {[dict exists $clock_names $name]} {
    return shift
  }
  return stage
}

# Read the database with both corners and the stage's parasitics. The clocks are propagated before
# the first estimate, because the port budgets count from the register nearest the mean clock
# arrival, picked when the constraints are read. With ideal clocks the estimate left the clock nets
# without wires, and the reference register came out 30 ps late at SS. Extracted parasitics are
# read ahead of the constraints, as sign-off does.
read_libraries {LVT RVT SLVT} $corners
read_db $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer $clock_wire_layer
  read_constraints sdc/${design}_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints sdc/${design}_func.sdc
  estimate_parasitics -placement
} else {
  set spef $parasitics
  if {$parasitics eq "extract"} {
    set spef [file rootname $report_file].spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  dict for {corner tag} $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints sdc/${design}_func.sdc

  # Stop on a driver with loads that the parasitics leave out. Tree dummy loads, unused macro
  # outputs and unused fill bits drive nothing and have no parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "hold: no annotation summary for $spef"
  }
  set unannotated {}
  foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set pin_name [string map {\\ {}} [string trim $line]]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set split [string last / $pin_name]
    if {$split < 0} {
      set net [[$block findBTerm $pin_name] getNet]
    } else {
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unannotated $pin_name
    }
  }
  if {[llength $unannotated]} {
    error "hold: $spef leaves [llength $unannotated] loaded drivers unannotated, first: [lrange $unannotated 0 4]"
  }
}
progress hold "read $database with $parasitics parasitics, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return what a pin of a net is: hold, buffer, data, scan, flop, gate, macro, logic or port
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[is_hold_buffer [$inst getName]]} {
    return hold
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return buffer
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    switch [[$iterm getMTerm] getName] {
      D {return data}
      SI {return scan}
      default {return flop}
    }
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return logic
}

# Collect the hold buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      error "hold: [$inst getName] ([[$inst getMaster] getName]) has no A and Y pins"
    }
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "hold: no instance matches $hold_patterns"
}
progress hold "[llength $buffers] hold buffers"

# Count the loads of every hold buffer by kind, and the drivers of the first buffer of each chain
set load_kinds [dict create]
set head_kinds [dict create]
set buffer_loads [dict create]
set drives_hold 0
set drives_buffer 0
set heads {}
foreach inst $buffers {
  set kinds {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set kind [pin_kind $iterm]
    dict incr load_kinds $kind
    lappend kinds $kind
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    dict incr load_kinds port
  }
  dict set buffer_loads [$inst getName] [join [lsort -unique $kinds] ,]
  if {"hold" in $kinds} {
    incr drives_hold
  }
  if {"buffer" in $kinds} {
    incr drives_buffer
  }
  set input [[$inst findITerm A] getNet]
  set driver [net_driver $input]
  if {$driver eq "NULL"} {
    set kind [expr {[llength [$input getBTerms]] ? "port" : "none"}]
  } else {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $input} {
        set kind [pin_kind $iterm]
      }
    }
  }
  if {$kind ne "hold"} {
    dict incr head_kinds $kind
    lappend heads $inst
  }
}

# Measure each chain: the hold buffers reached from its first one through hold buffers alone
set chain_sizes {}
set chain_lines {}
set chain_end_kinds [dict create]
foreach head $heads {
  set members 0
  set ends [dict create]
  set pending [list $head]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr members
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set kind [pin_kind $iterm]
      if {$kind eq "hold"} {
        lappend pending [$iterm getInst]
      } else {
        dict incr ends $kind
        dict incr chain_end_kinds $kind
      }
    }
  }
  lappend chain_sizes $members
  lappend chain_lines [join [list [$head getName] $members [join [lmap {kind value} $ends {string cat $kind:$value}] ,]] \t]
}
if {[tcl::mathop::+ {*}$chain_sizes] != [llength $buffers]} {
  error "hold: the chains hold [tcl::mathop::+ {*}$chain_sizes] of [llength $buffers] hold buffers"
}
progress hold "[llength $heads] chains, [llength $buffers] buffers, [lindex [lsort -integer $chain_sizes] end] in the longest"

# Return the names of a path's pins, from its start to its end
proc path_names {path} {
  return [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
}

# Return the arrival at a pin at the fast corner, the mean of rise and fall
proc early_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_min_fall]) / 2.0}]
}

# Return what a hold path end holds, as a dict, before any other query of the timer frees it
proc path_record {path_end} {
  set start_pin [get_property $path_end startpoint]
  set record [dict create start [get_full_name $start_pin] end [get_full_name [get_property $path_end endpoint]] \
    slack [get_property $path_end slack] port [$start_pin is_top_level_port] role [$path_end check_role] \
    pins [path_names [$path_end path]] arrival [sta::time_sta_ui [$path_end data_arrival_time]] \
    required [sta::time_sta_ui [$path_end data_required_time]] library [sta::time_sta_ui [$path_end margin]] \
    capture_pins {}]
  set capture_path [$path_end target_clk_path]
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    dict set record capture [sta::time_sta_ui [$path_end target_clk_delay]]
    dict set record capture_pins [path_names $capture_path]
  }
  return $record
}

# Add the facts of a path to its record. The clock arrivals are those of the path, with the early
# derate on the launch side and the late one on the capture side.
proc path_facts {facts} {
  global hold_uncertainty block
  set start [dict get $facts start]
  set pins [dict get $facts pins]
  set at [lsearch -exact $pins $start]
  set launch_pins [lrange $pins 0 [expr {$at - 1}]]
  set data [lrange $pins $at end]
  dict set facts macro 0
  foreach pin_name [list $start [dict get $facts end]] {
    set split [string last / $pin_name]
    if {$split > 0} {
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set facts macro 1
      }
    }
  }

  # Hold buffers on the path, and the delay of each run of them up to the next pin
  set on_path {}
  set runs 0
  set run_delays {}
  set delay 0.0
  set first {}
  foreach pin_name $data {
    if {[regexp {^([^/]+)/A$} $pin_name -> inst_name] && [is_hold_buffer $inst_name]} {
      lappend on_path $inst_name
      if {$first eq {}} {
        set first $pin_name
        incr runs
      }
    } elseif {$first ne {} && ![string match */Y $pin_name]} {
      set run_delay [expr {[early_arrival $pin_name] - [early_arrival $first]}]
      lappend run_delays [format %.1f $run_delay]
      set delay [expr {$delay + $run_delay}]
      set first {}
    }
  }
  dict set facts buffers $on_path
  dict set facts runs $runs
  dict set facts run_delays $run_delays
  dict set facts hold_delay $delay

  # Clock arrivals, CRPR and the stages below the last common clock pin
  set capture_pins [dict get $facts capture_pins]
  dict set facts clocked 0
  if {[llength $capture_pins] && [dict get $facts role] eq "hold" && ([llength $launch_pins] || [dict get $facts port])} {
    # Launch at the clock pin's rising edge, or for an input at the pin that the port drives
    if {[llength $launch_pins]} {
      set launch [get_property [get_pins [lindex $launch_pins end]] arrival_min_rise]
    } else {
      set launch [early_arrival [lindex $data 1]]
    }
    set capture [dict get $facts capture]
    set crpr [expr {$capture + [dict get $facts library] + $hold_uncertainty - [dict get $facts required]}]
    set common 0
    while {$common < [llength $launch_pins] && $common < [llength $capture_pins] &&
           [lindex $launch_pins $common] eq [lindex $capture_pins $common]} {
      incr common
    }
    set launch_stages [llength [lsearch -all -regexp [lrange $launch_pins $common end] {/(Y|GCLK)$}]]
    set capture_stages [llength [lsearch -all -regexp [lrange $capture_pins $common end] {/(Y|GCLK)$}]]
    dict set facts clocked 1
    dict set facts launch $launch
    dict set facts crpr $crpr
    dict set facts stages [expr {$launch_stages + $capture_stages}]
    dict set facts same_net [expr {$launch_stages == 0 && $capture_stages == 0}]
    dict set facts data_delay [expr {[dict get $facts arrival] - $launch - $delay}]
  }
  dict unset facts pins
  dict unset facts capture_pins
  return $facts
}

# Take the worst hold path of every endpoint, and give each buffer the worst of those through it
set assigned [dict create]
set paths [dict create]
set path_count 0
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
progress hold "[llength $ends] hold endpoints"
foreach path_end $ends {
  set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  set through {}
  foreach pin_name $names {
    if {[regexp {^([^/]+)/A$} $pin_name -> inst_name] && [is_hold_buffer $inst_name]} {
      lappend through $inst_name
    }
  }
  if {![llength $through]} {
    continue
  }
  incr path_count
  dict set paths $path_count [path_record $path_end]
  set slack [get_property $path_end slack]
  foreach inst_name $through {
    if {![dict exists $assigned $inst_name] || $slack < [dict get $paths [dict get $assigned $inst_name] slack]} {
      dict set assigned $inst_name $path_count
    }
  }
}
foreach path [dict keys $paths] {
  dict set paths $path [path_facts [dict get $paths $path]]
}
progress hold "$path_count endpoint paths pass hold buffers, [dict size $assigned] buffers on them"

# Search from the buffers that no endpoint's worst path passes
set searched 0
foreach inst $buffers {
  set name [$inst getName]
  if {[dict exists $assigned $name] || [origin $name] eq "shift"} {
    continue
  }
  set found [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1 -endpoint_path_count 1]
  incr searched
  if {[llength $found]} {
    incr path_count
    dict set paths $path_count [path_facts [path_record [lindex $found 0]]]
    dict set assigned $name $path_count
  }
}
progress hold "searched from $searched more buffers"

# Classify each buffer by the path given to it
set classes {shift_only scan_in core_input macro fanout_copies cross_branch same_branch other untimed}
set origins {clock shift stage}
foreach class $classes {
  set count($class) 0
  foreach origin $origins {
    set by_origin($class,$origin) 0
  }
  set class_paths($class) [dict create]
}
set lines {}
foreach inst $buffers {
  set name [$inst getName]
  set origin [origin $name]
  set path {}
  if {[dict exists $assigned $name]} {
    set path [dict get $assigned $name]
    set facts [dict get $paths $path]
  }
  if {$origin eq "shift"} {
    set class shift_only
  } elseif {$path eq {}} {
    set class untimed
  } elseif {[string match */SI [dict get $facts end]] || [string match scan_in* [dict get $facts start]]} {
    set class scan_in
  } elseif {[dict get $facts port]} {
    set class core_input
  } elseif {[dict get $facts macro]} {
    set class macro
  } elseif {[string match fanout.* [dict get $facts start]] && [string match fanout.* [dict get $facts end]]} {
    set class fanout_copies
  } elseif {[dict get $facts clocked]} {
    set class [expr {[dict get $facts same_net] ? "same_branch" : "cross_branch"}]
  } else {
    set class other
  }
  incr count($class)
  incr by_origin($class,$origin)
  if {$path ne {}} {
    dict lappend class_paths($class) $path $name
  }
  set fields [list $name $origin $class [dict get $buffer_loads $name]]
  if {$path eq {}} {
    lappend fields - - - - - - -
  } else {
    lappend fields [string map {\\ {}} [dict get $facts start]] [string map {\\ {}} [dict get $facts end]] \
      [format %.1f [dict get $facts slack]] [llength [dict get $facts buffers]] [format %.1f [dict get $facts hold_delay]]
    if {[dict get $facts clocked]} {
      lappend fields [format %.1f [expr {[dict get $facts capture] - [dict get $facts launch] - [dict get $facts crpr]}]] [dict get $facts stages]
    } else {
      lappend fields - -
    }
  }
  lappend lines [join $fields \t]
}

# Return count, mean, median, 90th percentile and most of a list of values
proc distribution {values} {
  if {![llength $values]} {
    return "none"
  }
  set values [lsort -real $values]
  set size [llength $values]
  set mean [expr {double([tcl::mathop::+ {*}$values]) / $size}]
  return [format "%d, mean %.1f, median %.1f, p90 %.1f, max %.1f" $size $mean \
    [lindex $values [expr {($size - 1) / 2}]] [lindex $values [expr {int(ceil(0.9 * $size)) - 1}]] [lindex $values end]]
}

# Split each clocked path's need for delay into its parts, in ps at the fast corner. The need is
# what repair had to add for the repair margin: capture minus launch after CRPR, plus the library
# hold time, uncertainty and margin, less the path's own delay. The SDC derates cells and nets by
# 5% either way, so the arrivals without derates are taken as the late one over 1.05 and the
# early one over 0.95.
proc need_parts {facts} {
  global hold_uncertainty hold_margin_ps
  set launch [dict get $facts launch]
  set capture [dict get $facts capture]
  set crpr [dict get $facts crpr]
  set skew [expr {$capture - $launch - $crpr}]
  set derate [expr {$capture - $capture / 1.05 + $launch / 0.95 - $launch - $crpr}]
  set need [expr {$skew + [dict get $facts library] + $hold_uncertainty + $hold_margin_ps - [dict get $facts data_delay]}]
  return [dict create skew $skew derate $derate nominal [expr {$skew - $derate}] library [dict get $facts library] \
    data [dict get $facts data_delay] need $need]
}

# Estimate the buffers that a class needs when its paths need less delay. Each path needs its
# remaining need over the mean delay of its own hold buffers, and counts in the share of its
# buffers that the class holds. Paths without clock figures keep their buffers.
proc needed_buffers {path_buffers cut} {
  global paths
  set total 0.0
  dict for {path names} $path_buffers {
    set facts [dict get $paths $path]
    set on_path [llength [dict get $facts buffers]]
    if {![dict get $facts clocked] || !$on_path || [dict get $facts hold_delay] <= 0} {
      set total [expr {$total + [llength $names]}]
      continue
    }
    set parts [need_parts $facts]
    set step [expr {[dict get $facts hold_delay] / $on_path}]
    set need [expr {[dict get $parts need] - [apply $cut $parts]}]
    set total [expr {$total + ceil(max(0.0, $need) / $step) * [llength $names] / $on_path}]
  }
  return [expr {round($total)}]
}

# Write the table of classes
set total 0
foreach class $classes {
  incr total $count($class)
}
if {$total != [llength $buffers]} {
  error "hold: classified $total of [llength $buffers] buffers"
}
set table {}
lappend table "Hold buffers of $database ($parasitics parasitics)"
lappend table ""
lappend table [format "%-14s %7s %7s %7s %7s %7s" class buffers clock shift stage paths]
foreach class $classes {
  lappend table [format "%-14s %7d %7d %7d %7d %7d" $class $count($class) $by_origin($class,clock) \
    $by_origin($class,shift) $by_origin($class,stage) [dict size $class_paths($class)]]
}
lappend table [format "%-14s %7d" total $total]
lappend table ""
lappend table "chains: [llength $heads]; buffers per chain: [distribution $chain_sizes]"
set sizes [dict create]
foreach size $chain_sizes {
  dict incr sizes [expr {$size >= 9 ? "9+" : $size}]
}
lappend table "chains by buffers: [join [lmap size [lsort -dictionary [dict keys $sizes]] {string cat $size: [dict get $sizes $size]}] {, }]"
lappend table "buffers driving a hold buffer: $drives_hold, driving another buffer or inverter: $drives_buffer"
lappend table "loads of hold buffers by kind: [join [lmap {kind value} $load_kinds {string cat $kind: $value}] {, }]"
lappend table "loads of the last buffers of each chain by kind: [join [lmap {kind value} $chain_end_kinds {string cat $kind: $value}] {, }]"
lappend table "drivers of the first buffer of each chain: [join [lmap {kind value} $head_kinds {string cat $kind: $value}] {, }]"

# Write the parts of the need for each clocked class
foreach class {scan_in core_input macro fanout_copies cross_branch same_branch} {
  if {![dict size $class_paths($class)]} {
    continue
  }
  set values [dict create]
  foreach path [dict keys $class_paths($class)] {
    set facts [dict get $paths $path]
    if {![dict get $facts clocked]} {
      continue
    }
    dict for {part value} [need_parts $facts] {
      dict lappend values $part $value
    }
    dict lappend values buffers [llength [dict get $facts buffers]]
    dict lappend values runs [dict get $facts runs]
    dict lappend values hold_delay [dict get $facts hold_delay]
    dict lappend values stages [dict get $facts stages]
    dict lappend values slack [dict get $facts slack]
  }
  lappend table ""
  lappend table "$class: [dict size $class_paths($class)] paths, in ps at the fast corner"
  foreach {part label} {
    skew "capture minus launch clock arrival after CRPR"
    nominal "  of which the arrivals without derates"
    derate "  of which the 5% derates below the common clock pin"
    library "library hold time"
    data "path delay without hold buffers"
    need "need for delay at the repair margin"
    hold_delay "delay of the hold buffers on the path"
    slack "slack"
    buffers "hold buffers on the path"
    runs "runs of hold buffers on the path"
    stages "clock stages below the common clock pin, both sides"
  } {
    if {[dict exists $values $part]} {
      lappend table [format "  %-52s %s" $label [distribution [dict get $values $part]]]
    }
  }
  set present [needed_buffers $class_paths($class) {parts {expr 0}}]
  set margin_zero [needed_buffers $class_paths($class) {parts {expr {$::hold_margin_ps}}}]
  set margin_five [needed_buffers $class_paths($class) {parts {expr {$::hold_margin_ps - 5}}}]
  set shared [needed_buffers $class_paths($class) {parts {dict get $parts derate}}]
  set shallow [needed_buffers $class_paths($class) {parts {expr {[dict get $parts derate] / 2}}}]
  set balanced [needed_buffers $class_paths($class) {parts {expr {max(0.0, [dict get $parts nominal])}}}]
  lappend table "  buffers: $count($class) placed, $present needed for the present need; with a hold margin of 0 ps $margin_zero,\
    of 5 ps $margin_five; without the derates below the common pin $shared, with half of them $shallow;\
    with the capture clock no later than the launch clock without derates $balanced"
}

# Add the timer's report of the path with the most hold buffers in the largest class
set largest [lindex [lsort -integer -decreasing -index 1 [lmap class $classes {list $class $count($class)}]] 0 0]
set most {}
dict for {path names} $class_paths($largest) {
  if {$most eq {} || [llength [dict get $paths $path buffers]] > [llength [dict get $paths $most buffers]]} {
    set most $path
  }
}
if {$most ne {}} {
  set facts [dict get $paths $most]
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins [lindex [dict get $facts buffers] 0]/A] \
    -to [get_pins [dict get $facts end]] -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  lappend table "" "Largest class $largest, its path with the most hold buffers:" $text
}

set stream [open $report_file w]
puts $stream [join $table \n]
close $stream
foreach line $table {
  puts "hold: $line"
}
set base [file rootname $report_file]
set stream [open $base.tsv w]
puts $stream [join {buffer origin class loads startpoint endpoint slack_ps buffers_on_path hold_delay_ps capture_minus_launch_ps clock_stages} \t]
puts $stream [join $lines \n]
close $stream
set stream [open ${base}_paths.tsv w]
puts $stream [join {path startpoint endpoint slack_ps buffers run_delays_ps hold_delay_ps launch_ps capture_ps crpr_ps library_ps data_ps need_ps clock_stages} \t]
dict for {path facts} $paths {
  set fields [list $path [string map {\\ {}} [dict get $facts start]] [string map {\\ {}} [dict get $facts end]] \
    [format %.1f [dict get $facts slack]] [llength [dict get $facts buffers]] [join [dict get $facts run_delays] ,] \
    [format %.1f [dict get $facts hold_delay]]]
  if {[dict get $facts clocked]} {
    lappend fields {*}[lmap key {launch capture crpr library data_delay} {format %.1f [dict get $facts $key]}] \
      [format %.1f [dict get [need_parts $facts] need]] [dict get $facts stages]
  } else {
    lappend fields - - - - - - -
  }
  puts $stream [join $fields \t]
}
close $stream
set stream [open ${base}_chains.tsv w]
puts $stream [join {first_buffer buffers loads} \t]
puts $stream [join $chain_lines \n]
close $stream
progress hold "table in $report_file, buffers in $base.tsv, paths in ${base}_paths.tsv, chains in ${base}_chains.tsv"
