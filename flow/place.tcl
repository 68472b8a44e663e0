source flow/config.tcl
set_thread_count $threads
file mkdir $report_dir

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty $lib
}
read_db $stage_db(slices)
read_sdc $sdc_func

# PARASITICS AND LAYERS
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_dont_use $dont_use

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block.
foreach tie [list $tie_lo $tie_hi] {
  lassign $tie cell port
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$cell/$port] 0]
}

# GLOBAL PLACEMENT
# The SRAMs and slice columns are fixed. Cells need about 48% of the free rows.
# A target of 0.60 keeps related logic close with no routing overflow, while
# 0.52 spread it for 10% more negative slack and more wire.
set density 0.60
global_placement -timing_driven -density $density
step_dump 3_place 1_global_placement

# SPARE CELLS
source flow/spares.tcl
step_dump 3_place 2_spares

# SCAN CHAINS
set scan_step stitch
source flow/scan.tcl
step_dump 3_place 3_scan_stitch

# PORT BUFFERS AND REPAIR
# The functional constraints hold scan_enable at 0, which hides its net from
# repair. It is freed here so that its fanout to every scan flop and clock gate
# gets a buffer tree, and held again for the reports.
buffer_ports -buffer_cell $buffer_cell
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]
step_dump 3_place 4_repair_design

# DETAILED PLACEMENT
# The spares are FIRM once legal, so that no later move or repair takes them.
# Cells are then flipped where that shortens their nets, in a fixed order
# (flow/mirror.tcl), since the placer's own optimize_mirroring gave two runs
# of the same commit different layouts.
detailed_placement
step_dump 3_place 5_detailed_placement
source flow/mirror.tcl
mirror_cells [ord::get_db_block]
check_placement -verbose
step_dump 3_place 6_mirroring
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
}

# TIMING
# Ideal clocks at the slow corner in the functional mode.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  > $report_dir/3_place_setup.rpt
report_tns
report_wns
report_tns > $report_dir/3_place_slack.rpt
report_wns >> $report_dir/3_place_slack.rpt
report_design_area

write_db $stage_db(place)

# CONGESTION
# A global route of the placed cells, for its usage and overflow by layer. The
# database is written before it, so that the clock tree starts unrouted.
tee -file $report_dir/3_place_congestion.rpt {
  global_route -verbose -allow_congestion
}

# PICTURE
# Qt draws the image without a display. The supply nets are hidden so that the
# cells show.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $report_dir/3_place.png
