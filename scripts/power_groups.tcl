source flow/config.tcl
set_thread_count $threads

proc stop {text} {
  puts "MISS  $text"
  puts "power_groups: no split"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# INPUTS
# POWER_DIR is the output folder of a signoff run that included the power
# check (make signoff leaves it in build/signoff/inquiline_aq). Its TT
# parasitics, workload activity, port drivers and loads and SRAM views are read
# from there, so that the split rests on the check's own set-up.
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : $stage_db(eco)}]
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/signoff/$design_name"}]
set parasitics $power_dir/parasitics/TT.spef
set activity $power_dir/activity/activity.tcl
set port_constraints $power_dir/power/ports.sdc
set report $power_dir/report.json
set limits_file signoff/$design_name.limits.toml
foreach input [list $database $parasitics $activity $port_constraints $report $limits_file] {
  if {![file readable $input]} {
    stop "$input can't be read"
  }
}

if {![regexp {"power_mw":\s*([-0-9.eE+]+)} [read_text $report] -> command_mw]} {
  stop "$report gives no power_mw"
}

# TT LIBERTY
set tt_libs {}
foreach flavour $vt_flavours {
  foreach group $lib_groups {
    set found [glob -nocomplain $kit_lib_dir/[format $group $flavour TT].lib $kit_lib_dir/[format $group $flavour TT].lib.gz]
    if {[llength $found] != 1} {
      stop "no single TT file for [format $group $flavour TT]"
    }
    lappend tt_libs [lindex $found 0]
  }
}

# SRAM LIBERTY
# The power check reads its own copies of the kit's SRAM views, in which the
# read arc from clk to rd_out is combinational rather than rising_edge. The
# tables are the kit's. Those copies are read here too.
foreach path [glob -nocomplain $power_dir/power/macro*.lib] {
  if {[regexp {library\s*\(\s*(\w+)\s*\)} [read_text $path] -> name]} {
    set sram_lib($name) $path
  }
}
foreach macro $macro_names {
  if {![info exists sram_lib($macro)]} {
    stop "$power_dir/power holds no view of $macro"
  }
}

# SRAM ADDERS
# The power check adds power.macro_mw of the limits file to every instance of
# each SRAM, on top of what its Liberty gives.
set in_section 0
set adder_mw [dict create]
foreach line [split [read_text $limits_file] \n] {
  set line [string trim $line]
  if {[string match {\[*} $line]} {
    set in_section [expr {$line eq {[power.macro_mw]}}]
    continue
  }
  if {!$in_section || $line eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\w+)\s*=\s*([0-9.]+)$} $line -> macro value]} {
    stop "$limits_file: '$line' not understood"
  }
  dict set adder_mw $macro $value
}

# DESIGN
foreach lib [concat $tt_libs [lmap macro $macro_names { set sram_lib($macro) }]] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# The open outputs of spare cells have no net and are the only drivers
# allowed without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitic annotation report not understood"
}
set block [ord::get_db_block]
set open_spares 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(spare_\S+)/(\w+)$} $line -> name pin]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_spares
    }
  }
}
set unannotated [expr {$unannotated - $open_spares}]
if {$unannotated + $partial > 0} {
  stop "$unannotated drivers without parasitics and $partial partly annotated in $parasitics"
}

# ACTIVITY
# The annotation keeps its table in the ::so namespace.
namespace eval ::so {}
source $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {input\s+(\d+)} $annotation -> annotated] ||
    ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  stop "activity annotation report not understood"
}
set annotated_share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
puts [format "activity: %d of %d pins annotated (%.1f%%)" $annotated [expr {$annotated + $missing}] $annotated_share]
if {$annotated_share < 95.0} {
  stop "the activity in $activity fits this database on only [format %.1f $annotated_share]% of its pins"
}

# POWER AS ANNOTATED
# Taken before the clocks exist, as in the power check. With clocks, a clock
# pin that the activity search never reaches gets the clock's full rate, and
# the SRAM views carry the clock on to rd_out, so the read data would toggle
# at that rate. The clocks can't be removed afterwards, because OpenSTA can't
# unset the input delays that name a reference pin.
set time_unit [sta::unit_scale_abbreviation time]s
set capacitance_unit [sta::unit_scale_abbreviation capacitance]F
# The check writes its port drivers and loads in ns and pF.
set_cmd_units -time ns -capacitance pF
source $port_constraints
set_cmd_units -time $time_unit -capacitance $capacitance_unit

set scene [sta::cmd_scene]
set instances {}
set annotated_power [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    lappend instances $inst
    dict set annotated_power $inst [lindex [sta::instance_power $inst $scene] 3]
  }
}

# POWER WITH CLOCKS
set ::clock_tree_built 1
read_sdc $sdc_func
report_power
set design [sta::design_power $scene]

# GROUPS
# The rule of report_power: SRAMs first, then cells whose every output is in
# the clock network, then registers, then the rest.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set data_outputs [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![sta::is_clock $pin]} {
    dict set data_outputs [get_full_name [$pin instance]] 1
  }
}
set groups {clock register logic sram}
set clocked [dict create]
set split [dict create]
foreach group $groups {
  dict set clocked $group 0.0
  dict set split $group 0.0
}
set sram_count [dict create]
set spare_power {0.0 0.0}
set spare_cells 0
foreach inst $instances {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {$cell in $macro_names} {
    set group sram
    dict incr sram_count $cell
  } elseif {![dict exists $data_outputs $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group logic
  }
  dict set clocked $group [expr {[dict get $clocked $group] + [lindex [sta::instance_power $inst $scene] 3]}]
  dict set split $group [expr {[dict get $split $group] + [dict get $annotated_power $inst]}]
  if {[string match spare_* $name]} {
    set spare_power [list [expr {[lindex $spare_power 0] + [lindex [sta::instance_power $inst $scene] 3]}] \
      [expr {[lindex $spare_power 1] + [dict get $annotated_power $inst]}]]
    incr spare_cells
  }
}

# Summed over these groups, the clocked figures must give report_power's own.
foreach {group index} {register 7 logic 11 clock 15 sram 19} {
  set expected [lindex $design $index]
  if {abs([dict get $clocked $group] - $expected) > 1e-4 * [lindex $design 3]} {
    stop "the $group group sums to [dict get $clocked $group] W, and report_power gives $expected W"
  }
}

# SPLIT
set adders 0.0
set adder_text {}
dict for {macro count} $sram_count {
  if {[dict exists $adder_mw $macro]} {
    set adders [expr {$adders + $count * [dict get $adder_mw $macro]}]
    lappend adder_text "$count x [dict get $adder_mw $macro] mW ($macro)"
  }
}

puts ""
puts [format "%-22s %14s %14s" group "with clocks" "as annotated"]
set totals {0.0 0.0}
foreach {group label} {clock "clock network" register registers logic "combinational logic" sram SRAMs} {
  set row {}
  foreach sums [list $clocked $split] {
    lappend row [expr {1e3 * [dict get $sums $group] + ($group eq "sram" ? $adders : 0.0)}]
  }
  set totals [lmap total $totals value $row { expr {$total + $value} }]
  puts [format "%-22s %11.3f mW %11.3f mW" $label {*}$row]
}
puts [format "%-22s %11.3f mW %11.3f mW" total {*}$totals]
puts [format "%-22s %11.3f mW %11.3f mW" "of which spare cells" {*}[lmap value $spare_power {expr {1e3 * $value}}]]
puts "spare cells: $spare_cells, counted in the groups above"
puts "SRAMs include the limits file's adders: [join $adder_text {, }]"

set split_mw [lindex $totals 1]
set difference [expr {100.0 * ($split_mw - $command_mw) / $command_mw}]
puts [format "signoff power check: %.3f mW, split total %.3f mW (%+.2f%%)" $command_mw $split_mw $difference]
if {abs($difference) > 1.0} {
  stop "the split total is [format %+.2f $difference]% from the power check's, so the set-up is not the check's"
}
puts "power_groups: split within 1% of the power check"
