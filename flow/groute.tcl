source flow/config.tcl
set_thread_count $threads
file mkdir $report_dir

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_db(cts)
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# PARASITICS AND LAYERS
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# LAYER ADJUSTMENTS
# At placement M2 carried twice the demand of M4 and four times that of M5,
# and the detailed router spends most of its time on M2 and M3 pin access.
# Taking more of their capacity moves the long nets up, where M5 to M7 had
# room to spare.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that remains.
tee -file $report_dir/5_route_global.rpt [list global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_route_congestion.rpt \
  -verbose]
step_dump 5_1_groute 1_global_route 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check normally
# finds nothing and the repair is skipped.
if {[check_antennas -report_file $report_dir/5_route_antennas_global.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# SLICE REGISTERS AND SPARE FLOPS
# The slice columns and the spares are FIRM, which keeps them out of every
# move, but the resizer would still give a register a wider master in place.
# They are held as they are while drivers are resized, and freed for hold
# repair, which only adds buffers behind them. Place and width are compared
# afterwards. The nets that they drive are held during setup repair too, since
# behind a held driver it strings long rows of buffers. Every other net may be
# buffered.
set slice_pattern {^u_front\.g_lane\[[0-9]+\]\.u_lane\..*_q|^u_back\.u_search\.g_lane\[[0-9]+\]\.u_lane\.(product[01]?|accumulator)_q|^spare_[a-z_]+[0-9]+_SDFH}
set slices {}
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [string map {\\ {}} [$inst getName]]]} {
    dict set slices $inst [list [[$inst getMaster] getWidth] [$inst getOrient] {*}[$inst getLocation]]
    dict set slice_masters $inst [$inst getMaster]
  }
}
set slice_nets {}
foreach inst [dict keys $slices] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend slice_nets [$iterm getNet]
    }
  }
}

# REPAIR AT GLOBAL ROUTE
# Routed wires are longer than the placement estimate, so setup and hold are
# repaired again on the global routes. The nets that the repairs and the
# legalizer touch are routed again before detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
foreach net $slice_nets {
  $net setDoNotTouch 1
}
# Extracted slews ran up to 25% over these estimates on long high-fanout nets
# (run R08: 400 ps against a 320 ps limit), so the limits carry a margin.
# The slice registers stay free here, because a held register's SI takes no
# buffer ahead of it and the repair of a long scan link into one stops the
# run (RSZ-3006). A slice register that it resizes gets its master back.
repair_design -slew_margin 40 -cap_margin 20
step_dump 5_1_groute 2_repair_design
dict for {inst master} $slice_masters {
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
}
foreach inst [dict keys $slices] {
  $inst setDoNotTouch 1
}
set setup_margin 25 ;# R08: +6.7 ps here, -29.9 ps extracted on the same paths
# Pin swaps and gate clones would reconnect pins to the held nets (ODB-0373).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
step_dump 5_1_groute 3_repair_setup
foreach inst [dict keys $slices] {
  $inst setDoNotTouch 0
}
foreach net $slice_nets {
  $net setDoNotTouch 0
}
# On run R18's final database the global route estimate read hold at FF up
# to 9.7 ps above the extracted slack at the 99th percentile of endpoints
# below 40 ps (scripts/hold_estimates.tcl). The few beyond are left to the
# ECO stage, which repairs on extracted slack.
set hold_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
step_dump 5_1_groute 4_repair_hold
detailed_placement
check_placement -verbose
step_dump 5_1_groute 5_detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion_repair.rpt
step_dump 5_1_groute 6_incremental_route 1

# FRESH GLOBAL ROUTE
# The incremental route leaves over a thousand pins without routes (EST-0026),
# and timing read on it is optimistic: on run R08's placement it read +6.8 ps
# where a fresh route read -38.2 ps and extraction -29.9 ps. The block is
# therefore routed again before timing is read, and detailed routing follows
# these routes.
tee -file $report_dir/5_route_global_final.rpt [list global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/5_route_congestion_final.rpt \
  -verbose]
step_dump 5_1_groute 7_fresh_route 1

dict for {inst placed} $slices {
  set now [list [[$inst getMaster] getWidth] [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne $placed} {
    error "held register [$inst getName] changed from $placed to $now"
  }
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set summary [open $report_dir/5_route_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s at global route: setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report_dir/5_route_timing.rpt
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow \
  > $report_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast \
  > $report_dir/5_route_hold.rpt
report_design_area

write_db $stage_db(groute)
