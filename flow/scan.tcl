source flow/config.tcl

# The swap runs as its own stage after the power grid. The placement script
# sources this file with scan_step set to stitch, after global placement, and
# the clock tree script with restitch, once the tree is built.
if {![info exists scan_step]} {
  set scan_step swap
}
set chain_count 8
set core_chains 7

# SYNCHRONIZERS
# The stages of aq_sync_bit and aq_reset_sync keep their plain flops and stay
# out of the chains, so no chain can end on a first stage.
proc is_synchronizer {inst} {
  return [regexp {(^|\.)stage[1-3]_q(\$_\w+_)?$} [string map {\\ {}} [$inst getName]]]
}

# DEAD LOGIC
# Removes a net with no load and its driver, then the driver's inputs in turn.
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_if_unloaded $input
    }
  }
}

# CLOCK ROOT
# Follows a clock pin back through clock gates and buffers to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# STITCH
# Connects a chain's flops from the net at its head, QN to the next SI, and
# returns the net at its end and the distance between its flops in um. QN
# feeds the next SI, so every stage inverts the shifted bit.
proc stitch {chain flops net report {enable ""}} {
  global made
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  set previous ""
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    if {$enable ne ""} {
      [$inst findITerm SE] connect $enable
    }
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[incr made($chain)]"]
      $qn connect $net
    }
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    set previous $inst
    puts $report "$chain [string map {\\ {}} [$inst getName]]"
  }
  return [list $net $length]
}

if {$scan_step eq "swap"} {
  set_thread_count $threads

  # LIBRARIES
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $stage_db(pdn)
  set block [ord::get_db_block]

  # SWAP
  # SDFHx<n> has the pins of DFFHQNx<n> plus SI and SE, and the same QN.
  # swapMaster refuses masters with other pins, so each flop is rebuilt under
  # its own name with the same connections.
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx([0-9])} $name {SDFHx\1} twin_name]} {
      continue
    }
    if {[is_synchronizer $inst]} {
      incr kept
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for [$inst getName]"
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped, $kept synchronizer flops kept"

  write_db $stage_db(scan)

} elseif {$scan_step eq "restitch"} {

  # ORDER BY CLOCK TREE
  # Stitched by location at placement, a link joined flops on different
  # leaves of the tree as often as not, and with the skew and OCV between two
  # leaves most links needed hold buffers (run R18). The chains are stitched
  # again in a depth-first walk of each tree, so that consecutive flops share
  # a leaf buffer, and a link between leaves joins near branches. Flops on one
  # net, and the branches below it, are taken nearest first.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc nearest_first {items x y} {
    set order {}
    while {[llength $items]} {
      set best 0
      set best_distance -1
      set index 0
      foreach item $items {
        lassign $item object item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $items $best] object x y
      lappend order $object
      set items [lreplace $items $best $best]
    }
    return [list $order $x $y]
  }

  proc tree_walk {net x y} {
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] inst_x inst_y
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [list $inst $inst_x $inst_y]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] $inst_x $inst_y]
        }
      }
    }
    lassign [nearest_first $flops $x $y] order x y
    while {[llength $branches]} {
      lassign [nearest_first $branches $x $y] sorted
      set branch [lindex $sorted 0]
      set index [lsearch -exact [lmap item $branches {lindex $item 0}] $branch]
      set branches [lreplace $branches $index $index]
      lassign [tree_walk $branch $x $y] below x y
      lappend order {*}$below
    }
    return [list $order $x $y]
  }

  foreach clock {core_clk ring_clk} {
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [tree_walk [$port getNet] $x $y] walk($clock)
  }

  # Every scan flop must be on the walk.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set walked [expr {[llength $walk(core_clk)] + [llength $walk(ring_clk)]}]
  if {$walked != $scan_flops} {
    error "scan: the clock tree walk found $walked of $scan_flops scan flops"
  }

  set per_chain [expr {double([llength $walk(core_clk)]) / $core_chains}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    set chains($chain) [lrange $walk(core_clk) $first $last]
  }
  set chains($core_chains) $walk(ring_clk)

  # CHAIN ENDS
  # The net at the first SI of each chain (after the scan_in port buffer) and
  # the pin that carries the last QN to scan_out stay, and are moved to the new
  # first and last flops.
  proc buffer_output {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
    return "NULL"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next "NULL"
      set found_si 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set found_si 1
        } elseif {[buffer_output $iterm] ne "NULL"} {
          set next [buffer_output $iterm]
        }
      }
      if {$found_si || $next eq "NULL"} {
        break
      }
      set net $next
    }
    set head($chain) $net

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail($chain) $port
    set net [$port getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [[$driver getMTerm] getName] eq "QN"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$inst getName]"
      }
      set tail($chain) [$inst findITerm A]
      set net [$tail($chain) getNet]
    }
  }

  # UNSTITCH
  # Every SI is freed. Buffers that then drive nothing, placed on the old
  # links at placement, are removed.
  set freed {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend freed [$si getNet]
      }
      $si disconnect
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    $tail($chain) disconnect
  }
  set keep [lmap chain [lsort -integer [array names head]] {set head($chain)}]
  set removed 0
  while {[llength $freed]} {
    set freed [lassign $freed net]
    if {[lsearch -exact $keep $net] >= 0 || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend freed $input
    }
  }
  puts "scan: $removed buffers left on the old links removed"

  # STITCH
  set report [open $report_dir/scan_chains_tree.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [stitch $chain $chains($chain) $head($chain) $report] net length
    if {[$tail($chain) getNet] ne "NULL"} {
      error "scan: the end of chain $chain is still connected"
    }
    $tail($chain) connect $net
    set root [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    puts [format "scan: chain %d on %s restitched, %d flops, %.0f um between flops" \
      $chain $root [llength $chains($chain)] $length]
  }
  close $report

} else {

  # CHAINS BY CLOCK
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members(core_clk) {}
  set members(ring_clk) {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![info exists members($root)]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend members($root) [list $inst $x $y]
  }

  # ORDER BY LOCATION
  # The core flops are cut into seven stripes of equal count from west to east.
  # Each stripe is walked in an even number of columns, up the first and down
  # the next, so that its chain starts and ends near the south edge.
  proc snake {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap flop $flops {lindex $flop 1}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set columns [expr {2 * max(1, round($width / 20.0))}]
    set by_x [lsort -integer -index 1 $flops]
    set per_column [expr {double([llength $by_x]) / $columns}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {int(round($column * $per_column))}]
      set last [expr {int(round(($column + 1) * $per_column)) - 1}]
      set part [lsort -integer -index 2 [lrange $by_x $first $last]]
      if {$column % 2} {
        set part [lreverse $part]
      }
      lappend order {*}$part
    }
    return [lmap flop $order {lindex $flop 0}]
  }

  set by_x [lsort -integer -index 1 $members(core_clk)]
  set per_chain [expr {double([llength $by_x]) / $core_chains}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    set chains($chain) [snake [lrange $by_x $first $last]]
  }
  set chains($core_chains) [snake $members(ring_clk)]

  # STITCH
  set enable [[$block findBTerm scan_enable] getNet]
  set report [open $report_dir/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    lassign [stitch $chain $chains($chain) $net $report $enable] net length

    # scan_out is tied low in the netlist. The port leaves the tie net, and the
    # buffers and tie cell that then drive nothing are removed.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL"} {
      remove_if_unloaded $tie_net
    }
    set root [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    puts [format "scan: chain %d on %s, %d flops, %.0f um between flops" \
      $chain $root [llength $chains($chain)] $length]
  }
  close $report
}
