# SPARE SETS
# The set and the unit regions are defined in flow/config.tcl. Sets are
# placed so that every register of a unit has a set of its clock domain
# within the radius, in Manhattan distance.
set spare_radius 30.0 ;# um

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Register places by unit, merged into 4 um bins
set bin 4.0
set points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern clock} $spare_units {
    if {[regexp $pattern $name]} {
      set box [$inst getBBox]
      set x [expr {round(([$box xMin] + [$box xMax]) / (2.0 * $dbu * $bin))}]
      set y [expr {round(([$box yMin] + [$box yMax]) / (2.0 * $dbu * $bin))}]
      dict incr weight($unit) "$x $y"
      break
    }
  }
}
foreach {unit pattern clock} $spare_units {
  if {![info exists weight($unit)]} {
    error "spares: no register of $unit found"
  }
  dict for {key count} $weight($unit) {
    lassign $key x y
    lappend points [list $unit $clock [expr {$x * $bin}] [expr {$y * $bin}] $count]
  }
}

# FREE SITES
# A set may sit on a 4 um grid, outside the SRAMs' halos and off the slice
# registers and port registers, which are FIRM by now. The legalizer then
# puts its cells in the gaps nearby.
# On an SRAM's pin side the channel is kept clear for 6 um, since its
# capture and drive flops and the hold buffers of its inputs sit there. Sets
# in front of LB1's pins added some 60 hold buffers in that band (run R24).
# On the pin side the margin includes half the width of a set.
set step 4.0
set keep_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set west 0.5
  set east 0.5
  set margin 0.5
  if {[$master isBlock]} {
    set margin 3.0
    set west 3.0
    set east 3.0
    set pins_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins_x [lindex [$iterm getAvgXY] 1]
      }
    }
    if {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x] < ([$box xMin] + [$box xMax]) / 2} {
      set west 7.5
    } else {
      set east 7.5
    }
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  lappend keep_out [list \
    [expr {[$box xMin] / double($dbu) - $west}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $east}] [expr {[$box yMax] / double($dbu) + $margin}]]
}
set sites {}
for {set x [expr {[$core xMin] / double($dbu) + 2.0}]} {$x < [$core xMax] / double($dbu) - 2.0} {set x [expr {$x + $step}]} {
  for {set y [expr {[$core yMin] / double($dbu) + 2.0}]} {$y < [$core yMax] / double($dbu) - 2.0} {set y [expr {$y + $step}]} {
    set free 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend sites [list $x $y]
    }
  }
}

# SET PLACES
# Every unit first gets the site that reaches most of its registers. Sites are
# then added, each where it reaches most of the registers still uncovered,
# until none is left. A set counts for the points of its own clock domain.
proc reach {site clock unit} {
  global uncovered spare_radius
  lassign $site x y
  set total 0
  foreach point $uncovered {
    lassign $point point_unit point_clock point_x point_y count
    if {$point_clock eq $clock && ($unit eq "" || $point_unit eq $unit) &&
        abs($point_x - $x) + abs($point_y - $y) <= $spare_radius} {
      incr total $count
    }
  }
  return $total
}

proc take_site {site clock} {
  global uncovered spare_radius
  lassign $site x y
  set left {}
  set by_unit {}
  foreach point $uncovered {
    lassign $point point_unit point_clock point_x point_y count
    if {$point_clock eq $clock && abs($point_x - $x) + abs($point_y - $y) <= $spare_radius} {
      dict incr by_unit $point_unit $count
    } else {
      lappend left $point
    }
  }
  set uncovered $left
  return $by_unit
}

set uncovered $points
set sets {}
foreach {unit pattern clock} $spare_units {
  set best {}
  foreach site $sites {
    set count [reach $site $clock $unit]
    if {![llength $best] || $count > [lindex $best 0]} {
      set best [list $count $site]
    }
  }
  take_site [lindex $best 1] $clock
  lappend sets [list $unit $clock {*}[lindex $best 1]]
}
while {[llength $uncovered]} {
  set best {}
  foreach clock [lsort -unique [lmap point $uncovered {lindex $point 1}]] {
    foreach site $sites {
      set count [reach $site $clock ""]
      if {![llength $best] || $count > [lindex $best 0]} {
        set best [list $count $clock $site]
      }
    }
  }
  lassign $best count clock site
  if {$count == 0} {
    error "spares: [llength $uncovered] register bins that no site reaches"
  }
  set by_unit [take_site $site $clock]
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $by_unit] 0]
  lappend sets [list $unit $clock {*}$site]
}

# CELLS
# Each set is laid out in rows of about 3 um around its site and legalized
# with the rest. Inputs go to the set's tie cell and outputs stay open. The
# flops go on their domain's clock net, so the tree builder gives them a leaf,
# and the scan stitch puts them on a chain.
set row_width 3.0
set row_height 0.27
set spare_insts {}
set tie_nets {}
foreach record $sets {
  lassign $record unit clock x y
  dict incr set_count $unit
  set set_name $unit[dict get $set_count $unit]
  set set_cells {}
  foreach {cell count} [concat $spare_tie 1 $spare_gates $spare_flop $spare_flops] {
    for {set index 0} {$index < $count} {incr index} {
      lappend set_cells $cell
    }
  }
  set tie_net [odb::dbNet_create $block "spare_${set_name}_tie"]
  set clock_net [[$block findBTerm $clock] getNet]
  set offset_x 0.0
  set offset_y 0.0
  foreach cell $set_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    dict incr cell_count $set_name,$cell
    set inst [odb::dbInst_create $block $master "spare_${set_name}_${cell}_[dict get $cell_count $set_name,$cell]"]
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$offset_x + $width > $row_width} {
      set offset_x 0.0
      set offset_y [expr {$offset_y + $row_height}]
    }
    $inst setLocation [expr {round(($x - $row_width / 2 + $offset_x) * $dbu)}] \
      [expr {round(($y - $row_height * 2 + $offset_y) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset_x [expr {$offset_x + $width}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$cell eq $spare_tie} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {$cell eq $spare_flop} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "D"} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spare_insts $inst
  }
  lappend tie_nets $tie_net
  puts [format "spares: set %s (%s) at %.0f, %.0f um" $set_name $clock $x $y]
}

# HOLD
# global_connect skips dont_touch cells, so the supply pins are connected
# first. The flops stay free for the tree builder.
global_connect
foreach inst $spare_insts {
  if {[[$inst getMaster] getName] ne "${spare_flop}_ASAP7_75t_L"} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $sets] sets, [llength $spare_insts] cells"
