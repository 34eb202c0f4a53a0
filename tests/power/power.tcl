# Capelin-RPE standard-cell power from simulated activity

source flow/setup.tcl
set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set corner TT

# Read the typical views of every threshold voltage, the netlist and the functional constraints
# The kit's Liberty gives timing groups on some output pins, which the timer notes once per group.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach library [liberty_files $vt $corner] {
    read_liberty $library
  }
}
foreach library $macro_libs {
  read_liberty $library
}
read_verilog $netlist
link_design $design
read_sdc sdc/${design}_func.sdc
if {$spef ne ""} {
  read_spef $spef
}

# Annotate the activity of the window and count what it covers
puts "power: reading $activity"
read_vcd -scope rpe_power_tb/bench/dut $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "power: activity annotation not reported"
}
puts "power: annotated_pins $annotated"
puts "power: unannotated_pins $unannotated"

# Report by group at the typical corner
report_power -digits 6
report_power -format json -digits 6 > $report_file
puts "power: $corner report written"

# Split the power by part of the design
if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) ne ""} {
  source tests/power/groups.tcl
}
