source flow/config.tcl
set_thread_count $threads
file mkdir $report_dir

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one, in one session.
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
read_db $stage_db(place)
read_sdc $sdc_func
set block [ord::get_db_block]

# PARASITICS AND LAYERS
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 to
# M7, so the tree builder and the repairs take the M5 values instead.
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# SRAM CLOCKS
# Left on core_clk, the SRAMs get a macro tree of their own and are clocked
# well ahead of the registers that feed and capture them. Their clock pins are
# taken off before the tree is built and joined to its leaves afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}

# CLOCK TREES
# core_clk is built from its pin on the south edge and ring_clk from the
# north, both of BUFx12. Small register clusters keep the last level of wire
# short, so the pixel port registers at the west edge end near the mean
# arrival. The clock gates are clustered in pairs for the same reason on the
# gated branches. Dummy loads are left out, so every tree cell drives a sink.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 20 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 20 \
  -dont_use_dummy_load \
  -repair_clock_nets

# ROOT BUFFERS
# The tree builder puts each root buffer at the centre of its sinks, 63 um
# from the core_clk pin, where the port's BUFx2 driver gave it 114 ps of
# input slew at SS. Each root buffer is moved to its clock pin instead, and
# the long wires that this and the gated branches leave are buffered every
# 60 um. At 40 um the added buffers spread the register arrivals by 74 ps
# (2nd to 98th percentile) against 36 ps at 60 um.
set core [$block getCoreArea]
foreach clock {core_clk ring_clk} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_0_* [$inst getName]]} {
      $inst setLocation $x $y
      puts "cts: [$inst getName] moved to its pin at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
    }
  }
}
repair_clock_nets -max_wire_length 60
step_dump 4_cts 1_tree

# The clock buffers sit on flop sites until they are legalized.
detailed_placement

# SRAM LEAVES
# Each SRAM clock pin gets a BUFx12 of its own beside the pin, driven from the
# net that feeds the nearest leaf buffer of the free core_clk tree, so the SRAM
# is clocked at the depth of the registers on that leaf. A leaf net is one that
# clocks registers with no clock gate above it. Joined to the leaf net itself,
# an SRAM pin slowed the leaf to 66 ps at its registers and 81 ps at the SRAM
# (run R15, extracted, SS).
set leaves {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers} {
    lappend leaves $net
  }
}
set sram_buffers 0
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
    }
  }
  lassign $nearest distance net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name [[$pin getInst] getName]
  incr sram_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] sram_clock_buffer_$sram_buffers]
  set sram_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s through %s, %.1f um from the nearest leaf pin" \
    $name [$parent getName] [$buffer getName] [ord::dbu_to_microns $distance]]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# CLOCK DRIVERS
# A tree buffer that drives its loads over a long wire is given a stronger
# master. Extracted, one leaf buffer of a gated branch read 66.7 ps at its
# input at SS, where the placement estimate reads about 10 ps less, and its
# registers 61.7 ps (run R16). Every BUFx12 whose loads see more than 50 ps on
# the estimate becomes a BUFx16f.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$driver ne "" && $worst > 50.0 && [[$driver getMaster] getName] eq $clock_buffer} {
    $driver swapMaster $strong_buffer
    incr upsized
  }
}
puts "cts: $upsized clock buffers upsized to [$strong_buffer getName]"
estimate_parasitics -placement

# CLOCK NET SPLITS
# A BUFx16f whose loads still see more than 50 ps drives a long net, such as
# the 109 um, 13 loads behind one candidate lane's gate that read 59.2 ps at
# a leaf buffer's input (run R22, extracted, SS). Its loads are cut in two at
# the median of their longer spread, and the far half gets a copy of the
# buffer at its centre, driven from the same net, so the tree keeps its
# depth. A clock gate whose loads see more than 50 ps gets the next size up.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

set splits 0
set gates_upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [worst_load_slew $net] <= 50.0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regsub {^ICGx1_} $master {ICGx2_} larger]} {
    $driver swapMaster [[ord::get_db] findMaster $larger]
    incr gates_upsized
    continue
  }
  if {$master ne [$strong_buffer getName] || [llength $loads] < 2} {
    continue
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  incr splits
  set copy [odb::dbInst_create $block $strong_buffer clkbuf_split_$splits]
  set copy_net [odb::dbNet_create $block clknet_split_$splits]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[centre $far]
  $copy setPlacementStatus PLACED
  $driver setLocation {*}[centre $near]
  puts [format "cts: %s split, %d loads moved to %s" [$net getName] [llength $far] [$copy getName]]
}
puts "cts: $splits clock nets split, $gates_upsized clock gates upsized"
step_dump 4_cts 2_tree_drivers
estimate_parasitics -placement

# CLOCK GATE BALANCE
# The tree builder leaves the branches behind some clock gates up to 50 ps
# ahead of the mean register arrival at the slow corner (the pixel queues,
# the word and capture gates), which puts port registers and scan chain ends
# outside the 30 ps window. Each such gate gets one BUFx12 ahead of its clock
# pin for every 20 ps that its registers are early. A second pass follows,
# since the mean moves with them.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[registers_below $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set delay_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
  set added 0
  foreach clock {core_clk ring_clk} {
    set arrival {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set arrival $inst [get_property $pin arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
    foreach gate [$block getInsts] {
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set times {}
      foreach register [registers_below [[$gate findITerm GCLK] getNet]] {
        if {[dict exists $arrival $register]} {
          lappend times [dict get $arrival $register]
        }
      }
      if {![llength $times]} {
        continue
      }
      set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      set count [expr {int(round(($early - 5.0) / 20.0))}]
      lassign [$gate getLocation] x y
      for {set stage 0} {$stage < $count} {incr stage} {
        incr delay_buffers
        insert_buffer -buffer_cell $clock_buffer \
          -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay_$delay_buffers \
          -net_name clock_delay_net_$delay_buffers
        incr added
      }
      if {$count > 0} {
        puts [format "cts: %s registers %.1f ps early, %d buffers ahead of %s" \
          $clock $early $count [$gate getName]]
      }
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

report_clock_latency > $report_dir/4_cts_tree.rpt
step_dump 4_cts 3_delay_buffers

# SCAN CHAINS BY LEAF
set scan_step restitch
source flow/scan.tcl
estimate_parasitics -placement

# SLICE REGISTERS AND SPARE FLOPS
# The slice columns and the spares are FIRM, which keeps them out of every
# move, but the resizer would still give a register a wider master in place.
# They and the nets that they drive are held as they are during setup repair,
# since behind a held driver it strung 33 buffers in a row on one product bit.
# Hold repair only adds buffers behind them, so it runs with them free. Place
# and width are compared after legalization.
set slice_pattern {^u_front\.g_lane\[[0-9]+\]\.u_lane\..*_q|^u_back\.u_search\.g_lane\[[0-9]+\]\.u_lane\.(product[01]?|accumulator)_q|^spare_[a-z_]+[0-9]+_SDFH}
set slices {}
set slice_nets {}
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [string map {\\ {}} [$inst getName]]]} {
    dict set slices $inst [list [[$inst getMaster] getWidth] [$inst getOrient] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend slice_nets [$iterm getNet]
      }
    }
  }
}

# TIMING REPAIR
# The hold checks on SI stay active with scan_enable held at 0, so the shift
# paths from each QN to the next SI are repaired here too.
foreach inst [dict keys $slices] {
  $inst setDoNotTouch 1
}
foreach net $slice_nets {
  $net setDoNotTouch 1
}
set setup_margin 20 ;# R08: +8.7 ps here, +6.7 ps at global route
# Pin swaps and gate clones would reconnect pins to the held nets (ODB-0373).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
step_dump 4_cts 4_repair_setup
foreach inst [dict keys $slices] {
  $inst setDoNotTouch 0
}
foreach net $slice_nets {
  $net setDoNotTouch 0
}
# On run R18's final database the placement estimate read hold at FF up to
# 9.2 ps above the extracted slack at the 99th percentile of endpoints below
# 40 ps (scripts/hold_estimates.tcl).
set hold_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
step_dump 4_cts 5_repair_hold

# DETAILED PLACEMENT
# Cells are flipped where that shortens their nets, in a fixed order
# (flow/mirror.tcl).
detailed_placement
step_dump 4_cts 6_detailed_placement
source flow/mirror.tcl
mirror_cells $block
check_placement -verbose
step_dump 4_cts 7_mirroring

dict for {inst placed} $slices {
  set now [list [[$inst getMaster] getWidth] [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne $placed} {
    error "held register [$inst getName] changed from $placed to $now"
  }
}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  > $report_dir/4_cts_hold.rpt
set summary [open $report_dir/4_cts_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s: setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $summary
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report_dir/4_cts_timing.rpt
  report_clock_skew -setup -scenes $corner >> $report_dir/4_cts_timing.rpt
  report_clock_skew -hold -scenes $corner >> $report_dir/4_cts_timing.rpt
}
report_design_area

write_db $stage_db(cts)
