source flow/config.tcl
set_thread_count $threads

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# NETLIST
read_verilog $stage_db(synth)
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Every plain flop is swapped for its scan twin before placement, so the core is
# sized with the twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE SIZE
# The outline is fixed at RTL freeze. It was sized on the 12-lane netlist for
# 56% utilization measured on the placed database (55.80% in run R04), with
# the die 1.6 times as wide as it is tall: 3,447 sites by 425 rows of core
# inside a 2.16 um margin.
set margin 2.16
set core_width 186.138
set core_height 114.75
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top] \
  -site $site
source $make_tracks

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# MACROS
# Each SRAM is found by its master, and the two of a kind are told apart by
# instance name (buffer0 before buffer1, bank0 before bank1).
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
lassign [macros_of fakeram_256x128] line_buffer0 line_buffer1
lassign [macros_of fakeram7_128x64] bank0 bank1
lassign [macros_of fakeram7_256x32] histogram0 histogram1

# The x grid of 0.432 um is common to the sites and the M5 tracks. A height that
# is a multiple of 0.048 um keeps the M4 pins on their tracks in R0 and MY.
set x_grid 0.432
set y_grid 0.048
proc grid_floor {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc grid_ceil {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Halos cut the rows around each macro. The channel on a pin side holds the
# capture and drive flops and about five hold buffers per input pin.
set halo 2.16
set pixel_strip 6.48      ;# pixel port flops west of LB0
set lane_gap 34.56        ;# edge-lane field between the line buffers
set bank_channel 9.504    ;# block-sum logic between LB1 and the banks
set candidate_gap 27.648  ;# candidate-lane field east of the histograms

# The candidate field widens with the lane count, by about one column of
# flops and its lane logic every 3.456 um.
set candidate_lanes 0
foreach inst [$block getInsts] {
  if {[regexp {u_back\.u_search\.g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set candidate_lanes [expr {max($candidate_lanes, $lane + 1)}]
  }
}
set candidate_gap [expr {max($candidate_gap, $candidate_lanes * 3.456)}]
puts "floorplan: $candidate_lanes candidate lanes, field gap $candidate_gap um"
set record_strip 8.64     ;# record FIFO at the east edge

proc macro_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size $line_buffer0] lb_width lb_height
lassign [macro_size $bank0] bank_width bank_height
lassign [macro_size $histogram0] histogram_width histogram_height

set lb0_x [grid_ceil [expr {$margin + $pixel_strip}] $x_grid]
set lb1_x [grid_ceil [expr {$lb0_x + $lb_width + $lane_gap}] $x_grid]
set bank_x [grid_ceil [expr {$lb1_x + $lb_width + $bank_channel}] $x_grid]
set histogram_x [grid_floor [expr {$core_right - $record_strip - $candidate_gap - $histogram_width}] $x_grid]
set south_y [grid_ceil $margin $y_grid]
set bank_north_y [grid_floor [expr {$core_top - $bank_height}] $y_grid]
set histogram_north_y [grid_floor [expr {$core_top - $histogram_height}] $y_grid]

# LB0 is mirrored so that its pins face the lanes. The banks face west to the
# block-sum logic and the histograms face east to the candidate lanes.
place_macro -macro_name $line_buffer0 -location [list $lb0_x $south_y] -orientation MY
place_macro -macro_name $line_buffer1 -location [list $lb1_x $south_y] -orientation R0
place_macro -macro_name $bank0 -location [list $bank_x $bank_north_y] -orientation R0
place_macro -macro_name $bank1 -location [list $bank_x $south_y] -orientation R0
place_macro -macro_name $histogram0 -location [list $histogram_x $histogram_north_y] -orientation MY
place_macro -macro_name $histogram1 -location [list $histogram_x $south_y] -orientation MY

set middle_width [expr {$histogram_x - $bank_x - $bank_width}]
if {$middle_width < 25.0} {
  error "the activity and log field is only $middle_width um wide"
}
foreach name [list $line_buffer0 $line_buffer1 $bank0 $bank1 $histogram0 $histogram1] {
  [$block findInst $name] setPlacementStatus FIRM
}

# SLICE FIELDS
# The slice step reads these boxes from the database. The edge-lane columns
# face the read-data pins of the line buffers, and the candidate columns sit in
# the gap between the histograms, clear of the pin channels.
set pin_channel 1.296
proc pin_span {inst_name pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low inf
  set high -inf
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, double([$box yMin]) / $dbu)}]
      set high [expr {max($high, double([$box yMax]) / $dbu)}]
    }
  }
  return [list $low $high]
}
lassign [pin_span $line_buffer0 rd_out*] lane_bottom lane_top
set lane_field [list \
  [expr {$lb0_x + $lb_width + $halo + $pin_channel}] $lane_bottom \
  [expr {$lb1_x - $halo - $pin_channel}] $lane_top]
set candidate_field [list \
  [expr {$histogram_x + $histogram_width + $halo + $pin_channel}] \
  [expr {$south_y + $histogram_height + $halo}] \
  [expr {$core_right - $record_strip}] \
  [expr {$histogram_north_y - $halo}]]
odb::dbStringProperty_create $block lane_field $lane_field
odb::dbStringProperty_create $block candidate_field $candidate_field

# PINS
# Pins are set in bit order at six tracks apart, centred on their edge.
set pin_pitch 0.288
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}
proc place_pin_row {side pins center pitch} {
  lassign [ord::get_die_area] left bottom right top
  set offset [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}]
  foreach pin $pins {
    switch $side {
      west  {set layer M4; set location [list $left $offset]}
      east  {set layer M4; set location [list $right $offset]}
      south {set layer M5; set location [list $offset $bottom]}
      north {set layer M5; set location [list $offset $top]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# A pin group is moved along its edge, as little as it can, until it clears
# every SRAM that stands against that edge.
proc clear_of_macros {side center span} {
  global halo margin
  lassign [ord::get_die_area] left bottom right top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set reach [expr {$margin + $halo}]
    switch $side {
      south {set near [expr {$y0 - $bottom < $reach}]; set span_low $x0; set span_high $x1}
      north {set near [expr {$top - $y1 < $reach}]; set span_low $x0; set span_high $x1}
      west  {set near [expr {$x0 - $left < $reach}]; set span_low $y0; set span_high $y1}
      east  {set near [expr {$right - $x1 < $reach}]; set span_low $y0; set span_high $y1}
    }
    if {$near} {
      lappend blocked [list [expr {$span_low - $halo}] [expr {$span_high + $halo}]]
    }
  }
  set candidates [list $center]
  foreach interval $blocked {
    lassign $interval low high
    lappend candidates [expr {$low - $span / 2.0}] [expr {$high + $span / 2.0}]
  }
  set best ""
  foreach position $candidates {
    set clear 1
    foreach interval $blocked {
      lassign $interval low high
      if {$position + $span / 2.0 > $low && $position - $span / 2.0 < $high} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || abs($position - $center) < abs($best - $center))} {
      set best $position
    }
  }
  return $best
}
proc row_span {pins pitch} {
  return [expr {[llength $pins] * $pitch}]
}
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]

set pixel_pins [concat [port_bits pix_tdata*] [port_bits pix_tuser*] [port_bits pix_tid*] \
  pix_tlast pix_tvalid pix_tready]
place_pin_row west $pixel_pins $middle_y $pin_pitch

set record_pins [concat [port_bits rec_tdata*] rec_tlast rec_tvalid rec_tready]
place_pin_row east $record_pins $middle_y $pin_pitch

set ring_pins [concat ring_rst_n ring_clk ring_in_valid [port_bits ring_in_data*] \
  ring_out_valid [port_bits ring_out_data*]]
set ring_x [clear_of_macros north $middle_x [row_span $ring_pins $pin_pitch]]
place_pin_row north $ring_pins $ring_x $pin_pitch

# The core clock sits alone near the middle of the south edge, and the core
# reset and the test ports follow it to the east after a gap of three slots.
set clock_x [clear_of_macros south $middle_x [expr {7.0 * $pin_pitch}]]
place_pin_row south core_clk $clock_x $pin_pitch
set test_pins [concat core_rst_n scan_enable test_mode [port_bits scan_in*] [port_bits scan_out*]]
set test_span [row_span $test_pins $pin_pitch]
set test_x [clear_of_macros south [expr {$clock_x + 4.0 * $pin_pitch + $test_span / 2.0}] $test_span]
place_pin_row south $test_pins $test_x $pin_pitch

foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no place on the die edge"
  }
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo

set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set synthesized [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: taps %.1f um2, utilization of the synthesized netlist %.2f%%" $tap_area $synthesized]

write_db $stage_db(floorplan)
