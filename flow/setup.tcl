# Capelin-RPE flow settings

# Design and folders
set design rpe
set build_dir build/rpe
if {[info exists ::env(RPE_BUILD)]} {
  set build_dir $::env(RPE_BUILD)
}
set threads 8
if {[info exists ::env(RPE_THREADS)]} {
  set threads $::env(RPE_THREADS)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold voltages: LVT first, RVT and SLVT only for later swaps by slack
set vt_names {L LVT R RVT SL SLVT}
set cell_lefs {}
foreach {tag vt} $vt_names {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Return the kit's Liberty files of one threshold voltage at one corner (SS, TT or FF)
proc liberty_files {vt corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Macros: the kit ships one typical view of each, used at every corner
set window_master fakeram_256x128
set original_master fakeram7_64x256
set macro_masters [list $window_master $original_master]
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Corners: slow for setup, fast for hold
set corners {slow SS fast FF}

# Cells that no tool may pick on its own
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}
# Once the scan flops are in, repair may size them among the kit's scan flop drives. SLVT is left to
# the clock tree, which the clock stage builds of it, and to the swap stage.
set layout_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DH* DL* *_ASAP7_75t_SL}
set scan_flop_cell SDFHx1_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
# Fill of each threshold voltage that the routed layout holds, LVT and the clock tree's SLVT, because the
# filler placer fills a gap beside a cell with fill of the cell's implant (DPL-0050 otherwise)
set fill_cells {}
foreach tag {L SL} {
  foreach master {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}

# Synthesis
set clock_period_ps 909
set synth_vt LVT
set synth_corner SS
set abc_driver BUFx4_ASAP7_75t_L
set abc_load_ff 5.0
set clock_gate_min_flops 2

# Floorplan. The outline was fixed at RTL freeze from the scan netlist at 52% utilization and a
# 4:3 aspect; synthesis or ECO changes must not move it.
set utilization 0.52
set height_per_width [expr {4.0 / 3.0}]
set die_margin 1.08
set core_width 171.504
set core_height 228.960
set macro_halo 1.0
set channel_density 50
set pin_pitch 0.192
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Routing: the platform's resource reduction on every signal layer
set route_adjustment 0.25
set route_congestion_iterations 30

# Power grid
set rail_width 0.018
set rail_pitch 0.540
set stripe_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set stripe_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7 {width 0.544 spacing 0.224 pitch 10.800 offset 2.000}
set strap_m8 {width 1.600 spacing 0.400 pitch 12.600 offset 3.000}
set strap_m9 {width 1.600 spacing 0.400 pitch 12.600 offset 3.000}
set macro_strap_m5 {width 0.120 spacing 0.072 pitch 1.056 offset 0.264}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Placement
set place_vts {LVT}
set place_corners {slow SS}
set place_density 0.56
set lane_density_limit 0.60

# Clock tree
set clock_vts {LVT SLVT}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_tree_gate_cell ICGx1_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set setup_margin_ps 15
set hold_margin_ps 10
# Hold runs end with slack between the hold margin and this much more, one step of the delay cells
set hold_margin_step_ps 6
# Delay cells for hold runs, each with its delay in ps at FF and SS (0.72 fF load, 20 ps input slew)
set hold_delay_cells {
  HB4xp67_ASAP7_75t_L 31.6 56.1
  HB3xp67_ASAP7_75t_L 24.5 43.6
  HB2xp67_ASAP7_75t_L 18.2 32.3
  HB1xp67_ASAP7_75t_L 12.5 22.1
}
# The ECO round's detailed routing stops after this many passes; the route stage converged by its
# seventh (run r5), and the ECO rounds that did not converge stood still from their third
set eco_route_iterations 8
# Electrical repair after routing keeps 5% below the slew limit, because sign-off's extraction
# read 12 pins 1% over the limit that the flow's repair had met (run s1)
set slew_margin_percent 5
set hold_buffer_percent 40
set clock_pad_cell BUFx2_ASAP7_75t_L
set clock_pad_tolerance_ps 8
set clock_pad_step_ps 28
set clock_pad_limit 16
set clock_latency_percentile 0.90
set clock_gate_split 250
# Tree sinks farther than the reach from their branch buffer get a buffer of their own
set clock_leaf_cell BUFx8_ASAP7_75t_SL
set clock_leaf_reach_um 30
set clock_macro_lead_ps 40
set clock_macro_wire_ps 30
# Repeaters on the wire from each macro's hanging buffer to its clock pin, at most this far apart
set clock_macro_reach_um 30

# Scan
set core_chains 15
set ring_chain 15
