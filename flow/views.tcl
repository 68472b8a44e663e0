source flow/config.tcl
set_thread_count $threads
set view_dir $build_dir/views
file mkdir $view_dir

# One mode and corner a session, named in MODE (func or shift) and CORNER
# (slow or fast). With both corners loaded, the fast timing model takes the
# slow clock-to-output.
set mode $::env(MODE)
set corner $::env(CORNER)
set library ${design_name}_${mode}_$corner
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]

# LIBRARIES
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

# CONSTRAINTS
# The block's own SDC is read as it stands, so the internal slews come from the
# BUFx2 drivers that it names. Every figure that the driver's delay or the
# missing derates spoil is measured again below and replaced.
set ::clock_tree_built 1
read_sdc $sdc

# TIMING MODEL
set tool_lib $view_dir/$library.tool.lib
write_timing_model -scene $corner -library_name $library -cell_name $design_name $tool_lib

# PIN FIGURES
# write_timing_model sets the derates aside, counts the drivers' delays, takes
# clock-to-output from the late path alone and gives the tree's own insertion.
# Each figure of the model is taken again from this session's derated paths,
# counted from the block's pins: after the driver, where the subsystem's own
# driver ends.
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Delay of the driver and the first wire of a port
proc entry_delay {port analysis edge} {
  set pin [sta::get_port_pin $port]
  set arrivals {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend arrivals [get_property [[$edges next] to_pin] arrival_${analysis}_$edge]
  }
  $edges finish
  return [expr {[tcl::mathfunc::$analysis {*}$arrivals] - [get_property $pin arrival_${analysis}_$edge]}]
}

foreach clock [all_clocks] {
  set port [get_ports [get_full_name [get_property $clock sources]]]
  foreach analysis {max min} {
    foreach edge {rise fall} {
      set entry([get_name $clock],$analysis,$edge) [entry_delay $port $analysis $edge]
    }
  }
}

# Setup and hold margins of the inputs, for every check arc of the tool's model
# The model's margin is the data delay less the clock latency plus the check,
# so a top sees the block's own slack. Every set_max_delay of the block
# ignores clock latency, so those bounds keep the data delay and check alone
# and are folded into the setup arc of the same input.
set channel [open $tool_lib]
set text [split [read $channel] \n]
close $channel
set checks {}
foreach line $text {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : ((setup|hold)_rising);} $line -> type]} {
    lappend checks [list $pin $related $type]
  }
}

set figures {}
foreach check $checks {
  lassign $check name clock type
  set analysis [expr {$type eq "setup_rising" ? "max" : "min"}]
  foreach edge {rise fall} {
    # A search frees the paths of the one before, so each is read in turn.
    set searches [list [list -to [get_clocks $clock]]]
    if {$analysis eq "max"} {
      lappend searches {}
    }
    foreach search $searches {
      foreach end [find_timing_paths -${edge}_from [get_ports $name] {*}$search -path_delay $analysis -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || ([$end target_clk] eq "NULL" && ![$end is_path_delay])} {
          continue
        }
        set points [get_property $end points]
        set data [expr {[ps [$end data_arrival_time]] - [get_property [lindex $points 1] arrival]}]
        set margin [ps [$end margin]]
        if {[$end is_path_delay]} {
          set margin [expr {$data + $margin}]
        } elseif {[get_name [get_property $end endpoint_clock]] ne $clock} {
          continue
        } else {
          set latency [expr {[ps [$end target_clk_delay]] - $entry($clock,[expr {$analysis eq "max" ? "min" : "max"}],rise)}]
          set margin [expr {$analysis eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        }
        if {![dict exists $figures $name,$clock,$type $edge] || $margin > [dict get $figures $name,$clock,$type $edge]} {
          dict set figures $name,$clock,$type $edge $margin
        }
      }
    }
  }
}

# Clock insertion
# The port budgets count from the reference register that at_mean_arrival
# chose, late in setup and early in hold, so the model's clock tree paths carry
# that register's arrival rather than the tree's extremes.
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set source [get_full_name [get_property [get_clocks $clock] sources]]
  foreach analysis {max min} {
    foreach edge {rise fall} {
      set arrival [expr {[get_property $pin arrival_${analysis}_$edge] - [get_property [sta::get_port_pin [get_ports $source]] arrival_${analysis}_$edge]}]
      dict set figures $source,,${analysis}_clock_tree_path [string map {rise cell_rise fall cell_fall} $edge] [expr {$arrival - $entry($clock,$analysis,$edge)}]
    }
  }
}

# Clock to output
# The tool's tables give the output driver's load dependence, counted from the
# clock source without derates. They are shifted to meet this session's late
# and early arrivals, counted from the clock pin, at the load of the block's
# SDC plus the model pin's own capacitance, which is what a top puts on them.
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set figures $name,load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach analysis {max min} {
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -${edge}_to $port -path_delay $analysis -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        continue
      }
      set clock [get_name [get_property $end startpoint_clock]]
      set key $name,$clock,rising_edge[expr {$analysis eq "max" ? "" : "_early"}]
      dict set figures $key cell_$edge [expr {[ps [$end data_arrival_time]] - $entry($clock,$analysis,rise)}]
    }
  }
}

# LIBERTY POST-PASS
# Check and clock tree values are replaced, clock-to-output tables shifted,
# and every clock-to-output group is written a second time with the early
# shift. A top takes the larger of two parallel arcs in setup and the smaller
# in hold, so output hold counts the early path. OpenSTA keeps only one of two
# groups that share pins and type, so the two carry opposite when conditions
# on the clock pin, which never hold it constant.
proc interpolate {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $loads $i+1]} {
    incr i
  }
  lassign [lrange $loads $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc rewrite_group {lines pin figures shift_key} {
  set related ""
  set type ""
  foreach line $lines {
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
  }
  set key $pin,$related,$type$shift_key
  if {$type ni {setup_rising hold_rising rising_edge max_clock_tree_path min_clock_tree_path}} {
    error "no figure for a $type arc of $pin"
  }
  set table ""
  set result {}
  foreach line $lines {
    regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    regexp {index_1\("([^"]+)"\)} $line -> index
    if {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail] && $table ni {rise_transition fall_transition}} {
      set edge [string map {rise_constraint rise fall_constraint fall} $table]
      if {![dict exists $figures $key $edge]} {
        error "no figure for $pin $related $type$shift_key $edge"
      }
      set figure [dict get $figures $key $edge]
      if {$type eq "rising_edge"} {
        set values [lmap value [split $values ,] {string trim $value}]
        set shift [expr {$figure - [interpolate [split $index ,] $values [dict get $figures $pin,load]]}]
        set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
      } else {
        set values [list [format %.5f $figure]]
      }
      set line $head[join $values ,]$tail
    }
    lappend result $line
    if {$type eq "rising_edge" && [regexp {^(\s*)timing_type} $line -> indent]} {
      lappend result "${indent}when : \"[expr {$shift_key eq "" ? "" : "!"}]$related\";"
    }
  }
  return $result
}

set output {}
set group {}
set depth 0
set pin ""
foreach line $text {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance] && [dict exists $figures $pin,load]} {
    dict set figures $pin,load [expr {[dict get $figures $pin,load] + $capacitance}]
  }
  if {!$depth && [regexp {^\s*timing\(\) \{} $line]} {
    set depth 1
    set group [list $line]
    continue
  }
  if {!$depth} {
    if {[regexp {^(\s*comment\s*:\s*)"";} $line -> head]} {
      set line "$head\"timing model written by flow/views.tcl\";"
    }
    lappend output $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {!$depth} {
    lappend output {*}[rewrite_group $group $pin $figures ""]
    if {[lsearch -regexp $group {timing_type : rising_edge;}] >= 0} {
      lappend output {*}[rewrite_group $group $pin $figures _early]
    }
  }
}
set channel [open $view_dir/$library.lib w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $tool_lib

# ABSTRACT, NETLIST AND PARASITICS
# Written once, from the slow functional session. Each text view starts with a
# line that names this script, and none names a run or a date, so that the
# views of two builds compare as they stand. The manifest, which names the
# run and the commit, is written by scripts/write_manifest.sh.
if {$mode ne "func" || $corner ne "slow"} {
  exit
}
proc prepend_line {file line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}
write_abstract_lef $view_dir/$design_name.lef
prepend_line $view_dir/$design_name.lef "# abstract written by flow/views.tcl (write_abstract_lef)"
write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/$design_name.v
prepend_line $view_dir/$design_name.v "// netlist written by flow/views.tcl (write_verilog), taps and fill left out"
file copy -force $build_dir/6_eco.spef $view_dir/$design_name.spef
file copy -force $stage_db(gds) $view_dir/$design_name.gds
foreach {sdc_mode sdc_file} [list func $sdc_func shift $sdc_shift] {
  file copy -force $sdc_file $view_dir/${design_name}_$sdc_mode.sdc
  prepend_line $view_dir/${design_name}_$sdc_mode.sdc "# copied by flow/views.tcl from $sdc_file"
}

# SPARE CELLS
# Instance, master, place of the lower left corner, set and unit region,
# which is part of the set's name, and use: free here, and the use that a
# metal-only revision gives it in that revision's list.
set channel [open $view_dir/${design_name}_spares.txt w]
puts $channel "# spare cells written by flow/views.tcl"
puts $channel [join {instance master x_um y_um set unit_region use} \t]
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_(([a-z_]+)[0-9]+)_} [$inst getName] -> set_name unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend spares [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] $set_name $unit free] \t]
}
if {![llength $spares]} {
  error "no spare cells in $stage_db(eco)"
}
puts $channel [join [lsort $spares] \n]
close $channel
