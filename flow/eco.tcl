source flow/config.tcl
set_thread_count $threads

# INPUTS
# A trial can point the stage at other constraints and databases. The flow
# sets none of these, so it reads its own.
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$sdc_func"}]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/6_final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/6_eco"}]
set report_dir [file dirname $output]/reports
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
read_db $input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The extracted parasitics are read into each corner. A net that an edit
# changes gets a placement estimate of its own, and every other net keeps its
# extracted values.
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
est::set_parasitics_src placement
foreach corner {slow fast} {
  read_spef -corner $corner $input.spef
}

# CONSTRAINTS
# The port budgets count from the register at the mean clock arrival, which
# is chosen when the constraints are read. They are read after the
# parasitics, as sign-off reads them, or the budgets follow another register.
set ::clock_tree_built 1
read_sdc $sdc
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# STARTING POINT
# Every cell's master, orientation and place, and every net's pins, so that
# the cells and nets that the edits touch can be found afterwards. Spare
# cells are known by their name or by dont_touch.
set slice_pattern {^u_front\.g_lane\[[0-9]+\]\.u_lane\..*_q|^u_back\.u_search\.g_lane\[[0-9]+\]\.u_lane\.(product[01]?|accumulator)_q}
set slices {}
set spares {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set placed [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  dict set cells $name $placed
  if {[regexp $slice_pattern [string map {\\ {}} $name]]} {
    dict set slices $inst $placed
  }
  if {[string match spare_* $name] || [$inst isDoNotTouch]} {
    dict set spares $name $placed
  }
}
puts "eco: [dict size $slices] slice registers, [dict size $spares] spare or dont_touch cells"
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# MISSES
# Hold is judged at SS as well as FF. A port path's budget follows the clock
# tree's latency, which is longest at SS, so its hold can be worst there.
proc misses {} {
  list \
    [sta::worst_slack_scene [sta::find_scene slow] max] \
    [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc report_misses {label} {
  lassign [misses] setup hold electrical
  puts [format "eco: %s: setup %.1f ps at SS, TNS %.1f ps, hold %.1f ps at SS, %.1f ps at FF, %d slew or capacitance misses" \
    $label [expr {1e12 * $setup}] [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}] $electrical]
}
report_misses extracted
remove_fillers
global_route -start_incremental

# CELL CHOICES
# Sizes and thresholds are chosen by name within a function, skipping the
# masters that the flow does not use. Registers, clock cells, slice registers
# and spare cells are never edited.
proc usable {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
set family {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive vt] && [usable $name]} {
      dict lappend family $function/$vt [list [$master getWidth] $name]
    }
  }
}
proc with_vt {name vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$vt
}
proc larger {name} {
  if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> function vt]} {
    return ""
  }
  set width [[$::db findMaster $name] getWidth]
  foreach candidate [lsort -integer -index 0 [dict get $::family $function/$vt]] {
    lassign $candidate other_width other
    if {$other_width > $width} {
      return $other
    }
  }
  return ""
}
proc choices {name} {
  set faster [dict get {R {L SL} L SL SL {}} [regsub {^.*_ASAP7_75t_} $name {}]]
  set upsized [larger $name]
  set names {}
  foreach vt $faster {
    lappend names [with_vt $name $vt]
  }
  if {$upsized ne ""} {
    lappend names $upsized
    foreach vt $faster {
      lappend names [with_vt $upsized $vt]
    }
  }
  lmap name $names {
    if {[$::db findMaster $name] eq "NULL" || ![usable $name]} {
      continue
    }
    set name
  }
}
proc spare {name} {
  expr {[string match spare_* $name] || [dict exists $::spares $name]}
}
proc editable {inst} {
  if {[dict exists $::slices $inst] || [$inst isDoNotTouch] || [spare [$inst getName]] ||
      [[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc slvt_room {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  expr {int(floor($::slvt_share_max * $cells)) - $slvt - 1}
}

# ESTIMATES
proc estimate {net_names} {
  foreach name [lsort -unique $net_names] {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
}
proc add_buffer {net_name master load_pins x y prefix} {
  set args [list -buffer_cell $master -buffer_name ${prefix}_ \
    -net_name ${prefix}_net_ -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
  if {[llength $load_pins] != 1} {
    lappend args -net $net_name
  }
  if {[llength $load_pins]} {
    lappend args -load_pins $load_pins
  }
  set inst [$::block findInst [get_full_name [insert_buffer {*}$args]]]
  estimate [list $net_name [output_net $inst]]
  return $inst
}
proc drop_buffer {inst net_name} {
  remove_buffers [get_cells [$inst getName]]
  estimate [list $net_name]
}

# SLEW AND CAPACITANCE
# A net with more loads than a buffer group keeps the group nearest its
# driver, and each farther group gets a buffer at its centre. A smaller net
# gets a larger driver, or a buffer beside the driver when there is none.
# Spare cell pins stay on the driver.
proc electrical_nets {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set names {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        dict set names [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  close $report
  return [lsort [dict keys $names]]
}
proc bisect {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $loads]]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}
proc centre {loads} {
  list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![spare [[$iterm getInst] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  return $loads
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set group_limit 24
proc repair_electrical {round} {
  foreach name [electrical_nets $::report_dir/6_eco_electrical_$round.rpt] {
    set net [$::block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$driver getInst]
    if {[spare [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set buffer [with_vt BUFx6f_ASAP7_75t_L [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] {}]]
    set loads [net_loads $net]
    if {[llength $loads] > $::group_limit} {
      set places {}
      set groups [bisect $loads $::group_limit]
      foreach group $groups {
        lassign [centre $group] x y
        lappend places [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
      }
      set nearest [lsearch -exact $places [lindex [lsort -integer -index 0 $places] 0]]
      foreach group $groups place $places index [lsearch -all $places *] {
        if {$index != $nearest} {
          lassign $place distance x y
          set added [add_buffer $name $buffer [lmap load $group {lindex $load 0}] $x $y eco_split]
          puts "eco: [$added getName] on $name for [llength $group] loads"
        }
      }
    } elseif {[editable $inst] && [set master [larger [[$inst getMaster] getName]]] ne ""} {
      puts "eco: [$inst getName] [[$inst getMaster] getName] to $master for slew"
      replace_cell [$inst getName] $master
    } elseif {[llength $loads]} {
      set added [add_buffer $name $buffer [lmap load $loads {lindex $load 0}] $driver_x $driver_y eco_split]
      puts "eco: [$added getName] beside [$inst getName] on $name"
    }
  }
}

# PATHS
# Pins come back from the endpoint to the clock source. A port has no cell.
# The timer's names carry no escapes, so cells and pins are matched to the
# database by object.
proc db_pin {pin} {
  lindex [sta::sta_to_db_pin $pin] 0
}
proc db_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set inst [[db_pin $pin] getInst]
    if {[lsearch -exact $insts $inst] < 0 && [editable $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}
proc endpoints {kind margin} {
  set names {}
  foreach scene [dict get {max slow min {slow fast}} $kind] {
    foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack \
                        -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {1e12 * $margin}]] {
      if {![sta::Pin_is_top_level_port [$path_end pin]]} {
        dict set names [db_name [db_pin [$path_end pin]]] 1
      }
    }
  }
  dict keys $names
}
# A search frees the paths of the one before, so the worse scene is found
# first and searched again.
proc scene_path {kind scene pin} {
  lindex [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins $pin] -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0
}
proc worst_path {kind pin} {
  set scenes [dict get {max slow min {slow fast}} $kind]
  set worst_scene [lindex $scenes 0]
  set worst_slack ""
  foreach scene $scenes {
    set path_end [scene_path $kind $scene $pin]
    if {$path_end ne "" && ($worst_slack eq "" || [$path_end slack] < $worst_slack)} {
      set worst_scene $scene
      set worst_slack [$path_end slack]
    }
  }
  scene_path $kind $worst_scene $pin
}
proc slack_at {kind pin} {
  [worst_path $kind $pin] slack
}

# SETUP
# Each endpoint under the margin, worst first, takes the one cell change on
# its worst path that gains it most: a faster threshold, the next size, or
# both. A change must not lower the worst setup slack, take hold under its
# floor or add a slew or capacitance miss. A net whose other loads slow the
# path gets a buffer in front of them when no cell change gains.
set setup_margin 5e-12
set hold_margin 2e-12
set move_limit 60
proc judge {kind pin setup_floor hold_floor electrical_limit} {
  lassign [misses] setup hold electrical
  if {$setup < $setup_floor || $hold < $hold_floor || $electrical > $electrical_limit} {
    return -1
  }
  slack_at $kind $pin
}
proc isolate_loads {path_end pin setup_floor hold_floor electrical_limit} {
  set pins [[$path_end path] pins]
  set start_slack [$path_end slack]
  for {set index 1} {$index < [llength $pins]} {incr index 2} {
    set load [lindex $pins [expr {$index - 1}]]
    set driver_pin [lindex $pins $index]
    if {[sta::Pin_is_top_level_port $load] || [sta::Pin_is_top_level_port $driver_pin] ||
        ![[db_pin $driver_pin] isOutputSignal]} {
      continue
    }
    set net [[db_pin $driver_pin] getNet]
    if {[$net getSigType] eq "CLOCK" || [spare [[[db_pin $driver_pin] getInst] getName]]} {
      continue
    }
    set others [lsearch -all -inline -not -index 0 -exact [net_loads $net] [db_name [db_pin $load]]]
    if {[llength $others] < 3} {
      continue
    }
    lassign [centre $others] x y
    set added [add_buffer [$net getName] BUFx4f_ASAP7_75t_L [lmap other $others {lindex $other 0}] $x $y eco_setup]
    set slack [judge max $pin $setup_floor $hold_floor $electrical_limit]
    if {$slack > $start_slack + 0.1e-12} {
      return [list $added [$net getName] [llength $others] $slack]
    }
    # The net keeps its placement estimate from here on, since the extracted
    # values cannot be read back for one net.
    drop_buffer $added [$net getName]
  }
  return ""
}
proc repair_setup {} {
  set moves 0
  set stuck {}
  while {$moves < $::move_limit} {
    set targets [lmap name [endpoints max $::setup_margin] {
      if {[dict exists $stuck $name]} {
        continue
      }
      set name
    }]
    if {![llength $targets]} {
      break
    }
    set pin [lindex $targets 0]
    lassign [misses] setup_floor hold electrical_limit
    set hold_floor [expr {min($hold, $::hold_margin)}]
    set path_end [worst_path max $pin]
    set start_slack [$path_end slack]
    set best ""
    set best_slack $start_slack
    set room [slvt_room]
    foreach inst [path_insts $path_end] {
      set was [[$inst getMaster] getName]
      foreach master [choices $was] {
        if {[string match *_SL $master] && ![string match *_SL $was] && $room <= 0} {
          continue
        }
        replace_cell [$inst getName] $master
        set slack [judge max $pin $setup_floor $hold_floor $electrical_limit]
        if {$slack > $best_slack + 0.1e-12} {
          set best [list $inst $master]
          set best_slack $slack
        }
        replace_cell [$inst getName] $was
      }
    }
    if {$best ne ""} {
      lassign $best inst master
      puts [format "eco: %s %s to %s, %s from %.1f to %.1f ps" [$inst getName] [[$inst getMaster] getName] \
        $master $pin [expr {1e12 * $start_slack}] [expr {1e12 * $best_slack}]]
      replace_cell [$inst getName] $master
    } elseif {[set added [isolate_loads [worst_path max $pin] $pin $setup_floor $hold_floor $electrical_limit]] ne ""} {
      lassign $added inst net count slack
      puts [format "eco: %s on %s for %d loads off the path, %s from %.1f to %.1f ps" [$inst getName] $net \
        $count $pin [expr {1e12 * $start_slack}] [expr {1e12 * $slack}]]
    } else {
      puts [format "eco: no change gains on %s at %.1f ps" $pin [expr {1e12 * $start_slack}]]
      dict set stuck $pin 1
      continue
    }
    incr moves
  }
}

# HOLD
# A hold miss takes a hold cell in front of its endpoint, the slowest
# threshold first, kept only if the endpoint gains and setup stays above its
# floor.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  foreach pin [endpoints min $::hold_margin] {
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [spare [[$iterm getInst] getName]]} {
      continue
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    lassign [misses] setup hold
    set setup_floor [expr {min($setup, $::setup_margin)}]
    set start_slack [slack_at min $pin]
    foreach vt {R L SL} {
      set master [lsearch -inline $::hold_cells *_ASAP7_75t_$vt]
      set added [add_buffer [$net getName] $master [list $pin] $x $y eco_hold]
      lassign [misses] setup
      set slack [slack_at min $pin]
      if {$setup >= $setup_floor && $slack > $start_slack + 0.1e-12} {
        puts [format "eco: %s (%s) before %s, hold from %.1f to %.1f ps" [$added getName] $master $pin \
          [expr {1e12 * $start_slack}] [expr {1e12 * $slack}]]
        break
      }
      drop_buffer $added [$net getName]
    }
  }
  set_dont_use $::hold_cells
}

# REPAIRS
# Only what fails on the extracted database, or holds by less than its
# margin, is repaired, so a clean routed database passes through unchanged.
# Once something fails, the repairs aim for the margins, and a round that
# changes nothing ends them.
lassign [misses] setup_slack hold_slack electrical
if {$setup_slack < 0 || $hold_slack < $hold_margin || $electrical > 0} {
  for {set round 1} {$round <= 4} {incr round} {
    set before [misses]
    lassign $before setup_slack hold_slack electrical
    if {$electrical > 0} {
      repair_electrical $round
    }
    if {[lindex [misses] 0] < $setup_margin} {
      repair_setup
    }
    if {[lindex [misses] 1] < $hold_margin} {
      repair_hold
    }
    report_misses "round $round"
    lassign [misses] setup_slack hold_slack electrical
    if {[misses] eq $before || ($setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $electrical == 0)} {
      break
    }
  }
}

# LEGALIZATION
# Cells that the repairs left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
      [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {inst placed} $slices {
  set now [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne $placed} {
    error "slice register [$inst getName] changed from $placed to $now"
  }
}
dict for {name placed} $spares {
  set inst [$block findInst $name]
  set now [expr {$inst eq "NULL" ? "removed" : [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]}]
  if {$now ne $placed} {
    error "spare cell $name changed from $placed to $now"
  }
}

# CHANGED NETS
# A net is routed again when its pins changed or one of its cells moved,
# turned or changed master.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set reroute [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [file dirname $pin]]} {
      set reroute 1
    }
  }
  if {$reroute} {
    lappend changed $net
  }
}
puts "eco: [dict size $moved] cells new, moved or resized, [llength $changed] nets to route again"
foreach name [lsort [dict keys $moved]] {
  puts "eco: cell $name [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : {new}}] to [[[$block findInst $name] getMaster] getName]"
}
foreach net $changed {
  puts "eco: net [$net getName]"
}

# ROUTING
# Only the changed nets lose their wires, and they get new guides from the
# incremental global route. Every other wire, clock wires included, is kept.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
if {[llength $changed]} {
  # The clock nets that are not routed again lose their non-default rule for
  # the detailed route and get it back afterwards. Read back with the rule,
  # their pin access shapes break its double spacing beside the rails, which
  # no iteration can clear, and the router rips up untouched nets around them
  # until a pin has no access point (DRT-1231, run R19). A net that is routed
  # again keeps its rule.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [lsearch -exact $changed $net] < 0} {
      dict set rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: non-default rule taken off [dict size $rules] nets for the detailed route"
  set started [clock seconds]
  tee -file $report_dir/6_eco_detail.rpt [list detailed_route \
    -output_drc $report_dir/6_eco_drc.rpt \
    -verbose 1]
  puts "eco: detailed route [expr {([clock seconds] - $started) / 60}] minutes"
  dict for {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  puts "eco: non-default rule given back to [dict size $rules] nets"
  if {[check_antennas -report_file $report_dir/6_eco_antennas.rpt]} {
    error "antenna violations remain after detailed routing"
  }
}

# FILLER CELLS
filler_placement $fill_cells
check_placement -verbose
global_connect

# VIEWS
# As in the finishing stage, the database, DEF and netlist are written ahead
# of extraction.
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $output.v

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output.spef
}
report_misses "extracted after the stage"
set summary [open $report_dir/6_eco_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/6_eco_electrical.rpt
