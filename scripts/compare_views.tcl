source flow/config.tcl

# Runs twice for each mode and corner: VIEW=flat in openroad on the routed
# database with its parasitics, then VIEW=model in sta on a top that holds
# only the block's timing model, which compares the two.
foreach name {VIEW MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "MISS  $name is not set"
    exit 1
  }
}
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$view ni {flat model} || $mode ni {func shift} || $corner ni {slow fast}} {
  puts "MISS  VIEW flat or model, MODE func or shift, CORNER slow or fast"
  exit 1
}
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set compare_dir $report_dir/views_compare
file mkdir $compare_dir
set flat_file $compare_dir/${mode}_${corner}_flat.txt

# PORT GROUPS
set port_groups {
  pix_in {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*] pix_tid[*]}
  pix_tready {pix_tready}
  rec_out {rec_tvalid rec_tdata[*] rec_tlast}
  rec_tready {rec_tready}
  ring_in {ring_in_valid ring_in_data[*]}
  ring_out {ring_out_valid ring_out_data[*]}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
  test_controls {scan_enable test_mode}
  resets {core_rst_n ring_rst_n}
}

# Worst constrained slack of one port, or none where it has no such path
proc port_slack {port analysis} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $analysis -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $analysis -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Worst slack of each port of a group, and of the group
proc group_slacks {patterns analysis} {
  set ports {}
  set worst ""
  foreach port [get_ports $patterns] {
    set slack [port_slack $port $analysis]
    dict set ports [get_full_name $port] $slack
    if {$slack ne "none" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [list [expr {$worst eq "" ? "none" : $worst}] $ports]
}

# FLAT
if {$view eq "flat"} {
  set_thread_count $threads
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners $corner
  foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $stage_db(eco)
  read_spef -corner $corner $build_dir/6_eco.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[info exists ::env(NO_DERATE)]} {
    unset_timing_derate
  }

  set channel [open $flat_file w]
  dict for {group patterns} $port_groups {
    foreach analysis {max min} {
      lassign [group_slacks $patterns $analysis] worst ports
      puts $channel [list group $group $analysis $worst]
      dict for {port slack} $ports {
        puts $channel [list port $port $analysis $slack]
      }
    }
  }

  # The budgets count from the reference register's clock arrival, late in
  # setup and early in hold.
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    foreach analysis {max min} {
      puts $channel [list latency $clock $analysis [get_property $pin arrival_${analysis}_rise] [get_full_name $pin]]
    }
  }
  close $channel
  puts "compare_views: flat figures of $mode at $corner in $flat_file"
  exit 0
}

# MODEL
# The top holds only the block's model and has the block's ports. The block's
# constraints are read as they stand, but for what can't apply to a model:
# budgets count from virtual clocks that carry the clock arrival of the flat
# reference register, and lines that name inner cells are left out.
if {![file readable $flat_file]} {
  puts "MISS  no flat figures in $flat_file"
  exit 1
}
set model_lib $view_dir/${design_name}_${mode}_$corner.lib
set netlist $view_dir/$design_name.v
foreach input [list $model_lib $netlist] {
  if {![file readable $input]} {
    puts "MISS  $input can't be read"
    exit 1
  }
}
set flat {}
set flat_ports {}
set latencies {}
set channel [open $flat_file]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    latency {
      lassign $line - clock analysis latency
      dict set latencies $clock $analysis $latency
    }
    group {
      lassign $line - group analysis slack
      dict set flat $group $analysis $slack
    }
    port {
      lassign $line - port analysis slack
      dict set flat_ports $port $analysis $slack
    }
    "" {
    }
    default {
      puts "MISS  line not understood in $flat_file: $line"
      exit 1
    }
  }
}
close $channel

set ports {}
set channel [open $netlist]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend ports [list $direction $range $name]
  }
  if {[regexp {^\s*(wire|[A-Z])} $line] && [llength $ports]} {
    break
  }
}
close $channel
set top $compare_dir/${design_name}_top_$corner.v
set channel [open $top w]
puts $channel "module ${design_name}_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel "  $direction $range$name;"
}
puts $channel "  $design_name u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $channel "endmodule"
close $channel

foreach lib $libs($corner) {
  if {[string match *INVBUF* $lib]} {
    read_liberty $lib
  }
}
read_liberty $model_lib
read_verilog $top
link_design ${design_name}_top

proc at_mean_arrival {clock} {
  return [list -clock ${clock}_launch]
}
rename set_output_delay set_output_delay_on_top
proc set_output_delay {args} {
  set_output_delay_on_top {*}[regsub -all {(\S+)_launch} $args {\1_capture}]
}
set skipped {}
set inner {}
set text {}
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[string match "source */sdc.tcl" $line]} {
    continue
  }
  if {[regexp {^set (\w+) \[get_cells } $line -> variable]} {
    lappend inner $variable
    lappend skipped $line
    continue
  }
  set uses_inner 0
  foreach variable $inner {
    if {[string first "\$$variable" $line] >= 0} {
      set uses_inner 1
    }
  }
  if {[regexp {\[get_lib_cells ([^\]]+)\]} $line -> pattern] && ![llength [get_lib_cells -quiet $pattern]]} {
    set uses_inner 1
  }
  if {$uses_inner} {
    lappend skipped $line
    continue
  }
  lappend text $line
  if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \S+\]$} $line -> clock rest]} {
    lappend text "create_clock -name ${clock}_launch $rest"
    lappend text "create_clock -name ${clock}_capture $rest"
  }
}
close $channel
set model_sdc $compare_dir/${mode}_${corner}_model.sdc
set channel [open $model_sdc w]
puts $channel [join $text \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc

# The model's arcs carry the block's own derates.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$design_name]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$design_name]
if {[info exists ::env(NO_DERATE)]} {
  unset_timing_derate
}
# Flat timing takes the reference register's late arrival for both ends of a
# setup check and its early arrival for both ends of a hold check. A virtual
# clock takes its late latency to launch in setup and to capture in hold, so
# inputs and outputs need a clock each.
dict for {clock analyses} $latencies {
  set late [dict get $analyses max]
  set early [dict get $analyses min]
  set_clock_latency -source -max -late $late [get_clocks ${clock}_launch]
  set_clock_latency -source -min -early $early [get_clocks ${clock}_launch]
  set_clock_latency -source -max -late $early [get_clocks ${clock}_capture]
  set_clock_latency -source -min -early $late [get_clocks ${clock}_capture]
}

# COMPARISON
set tolerance 5.0 ;# ps, model against flat
set misses 0
puts ""
puts "compare_views: $mode at $corner, worst slack in ps, model against flat"
puts [format "  %-13s %9s %9s %7s   %9s %9s %7s" group "setup" "model" diff "hold" "model" diff]
set one_sided {}
dict for {group patterns} $port_groups {
  set row [format "  %-13s" $group]
  foreach analysis {max min} {
    lassign [group_slacks $patterns $analysis] model model_ports
    set reference [dict get $flat $group $analysis]
    dict for {port slack} $model_ports {
      set flat_slack [expr {[dict exists $flat_ports $port $analysis] ? [dict get $flat_ports $port $analysis] : "absent"}]
      if {$flat_slack eq "absent" || ($slack eq "none") != ($flat_slack eq "none")} {
        lappend one_sided [list $port [expr {$analysis eq "max" ? "setup" : "hold"}] $flat_slack $slack]
      }
    }
    if {$model eq "none" && $reference eq "none"} {
      append row [format " %9s %9s %7s  " none none ""]
    } elseif {$model eq "none" || $reference eq "none"} {
      append row [format " %9s %9s %7s  " {*}[lmap value [list $reference $model] \
        {expr {$value eq "none" ? $value : [format %.1f $value]}}] "MISS"]
      lappend failures "$group [expr {$analysis eq "max" ? "setup" : "hold"}]: flat $reference, model $model"
    } else {
      set difference [expr {$model - $reference}]
      append row [format " %9.1f %9.1f %+7.1f  " $reference $model $difference]
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s: model %+.1f ps from flat, tolerance %.1f ps" $group \
          [expr {$analysis eq "max" ? "setup" : "hold"}] $difference $tolerance]
      }
    }
  }
  puts $row
}
# A port with a constrained path in one view and none in the other is a
# miss, whatever the group's worst slack says.
foreach item $one_sided {
  lassign $item port check flat_slack model_slack
  if {$flat_slack eq "absent"} {
    lappend failures "$port $check: not in the flat figures"
  } else {
    lappend failures "$port $check: path in [expr {$flat_slack eq "none" ? "the model only" : "flat timing only"}] (flat $flat_slack, model $model_slack)"
  }
}
puts ""
puts "  ports with a path in both views or in neither, setup and hold: [expr {2 * [dict size $flat_ports] - [llength $one_sided]}] of [expr {2 * [dict size $flat_ports]}]"
puts ""
puts "  left out of the model's constraints:"
foreach line $skipped {
  puts "    $line"
}
if {[info exists failures]} {
  foreach failure $failures {
    puts "MISS  $failure"
  }
  exit 1
}
puts "compare_views: every group within $tolerance ps, every port timed in both views or in neither"
