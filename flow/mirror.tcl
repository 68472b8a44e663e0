# MIRRORING FOR WIRE LENGTH
# Each cell at the edge of a net's bounding box is flipped about its vertical
# axis where that does not lengthen the half-perimeter of its nets. This is
# the placer's optimize_mirroring in an order that the design fixes: that
# command visits nets in the order of a table keyed by object address, which
# changes from one run to the next, and among nets of equal length the first
# one visited decides which of two cells is flipped. Run R29 flipped two pairs
# of port buffers the other way round from run R26 in an otherwise identical
# placement, and the builds parted from there. Here nets are visited by
# length, longest first, then by name, and cells in the order found.
#
# Nets of supply, special nets and nets with more than 100 cell pins are left
# out, as the placer's command does. Fixed and firm cells are not flipped.
proc mirror_orient {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

proc mirror_net_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] > 100} {
      continue
    }
    lappend nets [list [$net getName] $net [mirror_net_length $net]]
  }
  # lsort is stable, so the second sort keeps name order among equal lengths.
  set nets [lsort -integer -decreasing -index 2 [lsort -index 0 $nets]]
  set counted [dict create]
  foreach entry $nets {
    dict set counted [lindex $entry 1] 1
  }

  # Candidates: cells with a pin on the edge of a net's box
  set candidates {}
  set seen [dict create]
  foreach entry $nets {
    set net [lindex $entry 1]
    set box [$net getTermBBox]
    set edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$x == [lindex $edges 0] || $x == [lindex $edges 1]
          || $y == [lindex $edges 2] || $y == [lindex $edges 3]} {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }

  set before_total 0
  foreach entry $nets {
    incr before_total [lindex $entry 2]
  }
  set flipped 0
  foreach inst $candidates {
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $counted $net] && $net ni $inst_nets} {
        lappend inst_nets $net
      }
    }
    set before 0
    foreach net $inst_nets {
      incr before [mirror_net_length $net]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror_orient $orient]
    set after 0
    foreach net $inst_nets {
      incr after [mirror_net_length $net]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      incr flipped
    }
  }
  set after_total 0
  foreach entry $nets {
    incr after_total [mirror_net_length [lindex $entry 1]]
  }
  puts [format "mirror_cells: %d of %d candidates flipped, half-perimeter %.1f um to %.1f um" \
    $flipped [llength $candidates] [ord::dbu_to_microns $before_total] [ord::dbu_to_microns $after_total]]
  return $flipped
}
