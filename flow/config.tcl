# DESIGN
set design_name inquiline_aq
set build_dir build/$design_name
set log_dir $build_dir/logs
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set lib_dir $build_dir/lib ;# decompressed copies, made by make
set site asap7sc7p5t

# THRESHOLD VOLTAGES
# Synthesis maps to LVT, and the back end may swap cells to RVT or SLVT.
# SLVT must stay under 35% of the cells.
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}
set synth_vt LVT
set slvt_share_max 0.35

# LIBERTY
# Kit files by group, with the corner and flavour left open
set lib_groups {
  asap7sc7p5t_AO_%s_%s_nldm_211120
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122
  asap7sc7p5t_OA_%s_%s_nldm_211120
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120
  asap7sc7p5t_SEQ_%s_%s_nldm_220123
}
set corners {slow SS typical TT fast FF}
foreach {role corner} $corners {
  set libs($role) {}
  foreach flavour $vt_flavours {
    foreach group $lib_groups {
      lappend libs($role) $lib_dir/[format $group $flavour $corner].lib
    }
  }
}
set synth_libs {}
foreach group $lib_groups {
  lappend synth_libs $lib_dir/[format $group $synth_vt SS].lib
}
set synth_seq_lib [lindex $synth_libs end]

# MACROS
# The SRAM views are typical only, so every corner reads the same file.
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $kit_lib_dir/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# LEF AND GDS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set make_tracks $platform_dir/openRoad/make_tracks.tcl
set klayout_tech $platform_dir/KLayout/asap7.lyt

# CELLS
# DFFHQx4 has no scan twin, and the fractional sizes crowd the pins.
# Synthesis also leaves scan flops, clock gates and latches to the RTL and the scan step.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
set synth_dont_use [concat $dont_use {SDF* ICG* DHL* DLL* DFFLQ* DFFASRHQN*}]
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
# HB4xp67 gives about 34 ps at FF for 1.4 times the area of a BUFx2 (13 ps),
# so hold repair may use it where it would string two or three buffers.
set hold_cells [lmap tag $vt_tags {format HB4xp67_ASAP7_75t_%s $tag}]
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {}
foreach tag $vt_tags {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$tag
  }
}

# SPARE CELLS
# A set holds the gates of a change of about 20 gates and 2 registers, a
# buffer that can drive across a unit, and one tie cell for every input.
set spare_gates {
  INVx1 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AOI21x1 2 OAI21x1 2
  AO21x1 1 OA21x2 1 XNOR2x2 2 MAJx2 1 AOI22x1 1 BUFx4f 1
}
set spare_flop SDFHx1
set spare_flops 2
set spare_tie TIELOx1

# Synthesis flattens the design, so a unit region is found by the names that
# the unit keeps on its registers and clock gates. Each region has its clock.
set spare_units {
  ingest {^u_front\.(u_ingest|u_line_buffer|u_[a-z]+_gate)\.} core_clk
  edge_lanes {^u_front\.g_lane\[} core_clk
  block_sums {^u_front\.u_block_sums\.} core_clk
  activity {^u_back\.(u_activity|u_log)\.} core_clk
  histogram {^u_back\.u_histogram\.} core_clk
  search {^u_back\.u_search\.} core_clk
  records {^u_back\.u_record_out\.} core_clk
  context {^u_context\.} core_clk
  ring_stop {^u_ring\.} ring_clk
}

# CONSTRAINTS
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# LAYERS
set signal_layers {M2 M7}
set clock_layers {M5 M7}

# STAGE DATABASES
set stage_db(synth) $build_dir/1_synth.v
set stage_db(floorplan) $build_dir/2_1_floorplan.odb
set stage_db(pdn) $build_dir/2_2_pdn.odb
set stage_db(scan) $build_dir/2_3_scan.odb
set stage_db(slices) $build_dir/2_4_slices.odb
set stage_db(place) $build_dir/3_place.odb
set stage_db(cts) $build_dir/4_cts.odb
set stage_db(groute) $build_dir/5_1_groute.odb
set stage_db(route) $build_dir/5_route.odb
set stage_db(final) $build_dir/6_final.odb
set stage_db(eco) $build_dir/6_eco.odb
set stage_def(eco) $build_dir/6_eco.def
set stage_db(gds) $build_dir/6_eco.gds

# STEP DUMPS
# With FLOW_STEP_DUMPS set, a stage writes its database after each step into
# $build_dir/steps, and after a global route its guides too, so that repeated
# runs of a stage can be compared step by step (scripts/repeat_stage.sh).
proc step_dump {stage step {guides 0}} {
  if {![info exists ::env(FLOW_STEP_DUMPS)] || $::env(FLOW_STEP_DUMPS) eq ""} {
    return
  }
  file mkdir $::build_dir/steps
  write_db $::build_dir/steps/${stage}_$step.odb
  if {$guides} {
    write_guides $::build_dir/steps/${stage}_$step.guide
  }
}
