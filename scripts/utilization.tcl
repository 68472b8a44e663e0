source flow/config.tcl

# DATABASE
# Reads the placed database, or another one named in CHECK_DB, unless a
# calling script has loaded one already.
if {[ord::get_db_block] eq "NULL"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $stage_db(place)}]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Cells are counted as placed, without taps, fill or decap, and spare cells
# among them. Utilization is the cells, taps and SRAMs over the core.
set placed_cells 0
set unplaced_cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
    }
    if {[$inst isPlaced]} {
      incr placed_cells
    } else {
      incr unplaced_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set utilization_without_spares [expr {100.0 * ($cell_area - $spare_area + $tap_area + $macro_area) / $core_area}]

puts [format "placed_cells        %d" $placed_cells]
puts [format "unplaced_cells      %d" $unplaced_cells]
puts [format "cell_area_um2       %.1f" $cell_area]
puts [format "tap_area_um2        %.1f" $tap_area]
puts [format "macro_area_um2      %.1f" $macro_area]
puts [format "core_area_um2       %.1f" $core_area]
puts [format "utilization_pct     %.2f" $utilization]
puts [format "spare_cells         %d" $spare_cells]
puts [format "spare_area_um2      %.1f (%.2f%% of the cell area)" $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts [format "utilization_without_spares_pct %.2f" $utilization_without_spares]
