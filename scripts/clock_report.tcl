source flow/config.tcl
set_thread_count $threads

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc stop {text} {
  puts "MISS  $text"
  puts "clock_report: no report"
  exit 1
}

# SESSION
# One mode and corner a session, as for the timing models. The database and
# its parasitics are the ECO stage's unless CHECK_DB and CHECK_SPEF name others.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow typical fast}} {
  stop "CORNER must be slow, typical or fast, not '$corner'"
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not '$mode'"
}
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
if {[info exists ::env(CHECK_LIB_DIR)]} {
  set libs($corner) [lmap lib $libs($corner) {file join $::env(CHECK_LIB_DIR) [file tail $lib]}]
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $stage_db(eco)}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/6_eco.spef"}]
foreach input [list $database $parasitics $sdc {*}$libs($corner) {*}$macro_libs] {
  if {![file readable $input]} {
    stop "$input can't be read"
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_sdc $sdc

# Every driver must carry extracted parasitics, or the arrivals and slews
# below are those of unrouted nets. The open outputs of spare cells have no
# net and are the only drivers allowed without.
set annotation [file tempfile annotation_file]
close $annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set text [read $channel]
close $channel
file delete $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "parasitic annotation report not understood"
}
set open_spares 0
foreach line [split $text \n] {
  if {[regexp {^\s+(spare_\S+)/(\w+)$} $line -> name pin]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_spares
    }
  }
}
set unannotated [expr {$unannotated - $open_spares}]
if {$unannotated + $partial > 0} {
  stop "$unannotated drivers without parasitics and $partial partly annotated"
}

# CLOCK TREES
# Each tree is walked from its port. Clock gates and any other cell without
# state pass the clock on, and every register or SRAM clock pin is a sink,
# which keeps the nearest clock gate and the delay cells above it.
proc tree_cell_kind {name} {
  foreach {pattern kind} {clock_delay_* flow_delay delaybuf_* tree_delay clkbuf_* buffer} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

set clocks {core_clk ring_clk}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "$clock: no port or no net"
  }
  set sinks($clock) {}
  set tree_pins($clock) {}
  set cells($clock) {}
  set visited {}
  set pending [list [list [$port getNet] "" 0 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gate levels flow_delay tree_delay
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set pin $name/[[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks($clock) [list $pin sram $gate $levels $flow_delay $tree_delay $inst]
        lappend tree_pins($clock) [list $pin sram_clock]
      } elseif {[string match ICG* [$master getName]]} {
        dict set cells($clock) $name gate
        lappend tree_pins($clock) [list $pin gate_input] [list $name/GCLK gate_output]
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $name [expr {$levels + 1}] $flow_delay $tree_delay]
        }
      } elseif {[$master isSequential]} {
        lappend sinks($clock) [list $pin register $gate $levels $flow_delay $tree_delay $inst]
        lappend tree_pins($clock) [list $pin register_clock]
      } else {
        set kind [tree_cell_kind $name]
        dict set cells($clock) $name $kind
        lappend tree_pins($clock) [list $pin cell_input]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_pins($clock) [list $name/[[$output getMTerm] getName] cell_output]
            lappend pending [list [$output getNet] $gate [expr {$levels + 1}] \
              [expr {$flow_delay + ($kind eq "flow_delay")}] [expr {$tree_delay + ($kind eq "tree_delay")}]]
          }
        }
      }
    }
  }
  if {![llength [lsearch -all -index 1 $sinks($clock) register]]} {
    stop "$clock reaches no register"
  }
}

# A register, clock gate or SRAM that neither tree reaches would have its
# clock pin left out of the slew check below, so each one is a miss.
set reached {}
foreach clock $clocks {
  foreach sink $sinks($clock) {
    dict set reached [[lindex $sink 6] getName] 1
  }
  dict for {name kind} $cells($clock) {
    dict set reached $name 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master isSequential]) && ![dict exists $reached [$inst getName]]} {
    miss "[string map {\\ {}} [$inst getName]] ([$master getName]): clock pin on neither tree"
  }
}

# PORT REGISTERS
# Registers on constrained paths from or to a port, by edge of the die.
set port_sides {
  west {pix_tvalid pix_tdata[*] pix_tlast pix_tuser[*] pix_tid[*] pix_tready}
  east {rec_tready rec_tvalid rec_tdata[*] rec_tlast}
  north {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}
set port_side {}
foreach {side patterns} $port_sides {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set ends {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
      lappend ends [get_property $path startpoint]
    }
  }
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      dict set port_side [get_full_name [$pin instance]] $side
    }
  }
}

# ARRIVALS
# A register's arrival is midway between its early and late clock arrival,
# as the port budgets take it.
proc arrival {pin} {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    return ""
  }
  set early [get_property $sta_pin arrival_min_rise]
  set late [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set window 30.0 ;# ps either side of the mean
foreach clock $clocks {
  set registers($clock) {}
  set srams($clock) {}
  set unclocked {}
  foreach sink $sinks($clock) {
    lassign $sink pin kind gate levels flow_delay tree_delay inst
    set times [arrival $pin]
    if {$times eq ""} {
      lappend unclocked [string map {\\ {}} $pin]
      continue
    }
    set name [get_full_name [[get_pins $pin] instance]]
    set side [expr {[dict exists $port_side $name] ? [dict get $port_side $name] : ""}]
    set record [list [string map {\\ {}} $pin] {*}$times $gate $levels $flow_delay $tree_delay $side]
    if {$kind eq "sram"} {
      lappend srams($clock) $record
    } else {
      lappend registers($clock) $record
    }
  }

  # A sink without a rising clock arrival has no clock edge for its checks,
  # so the tables below leave it out and the session fails.
  if {[llength $unclocked]} {
    miss "$clock: [llength $unclocked] of [llength $sinks($clock)] clock pins have no rising clock arrival in $mode mode, [lindex $unclocked 0] the first"
  }
  if {![llength $registers($clock)]} {
    stop "$clock: no register has a clock arrival"
  }
}

puts ""
puts "clock_report: $database at $corner in $mode mode, clock arrivals in ps"
puts ""
puts [format "%-9s %6s %7s %7s %7s %7s %8s %14s %9s" clock registers min mean max spread p2-p98 "within 30 ps" "OCV skew"]
foreach clock $clocks {
  set mids [lsort -real [lmap record $registers($clock) {lindex $record 1}]]
  lassign [stats $mids] count low mean high
  set inside 0
  foreach time $mids {
    if {abs($time - $mean) <= $window} {
      incr inside
    }
  }
  set early [tcl::mathfunc::min {*}[lmap record $registers($clock) {lindex $record 2}]]
  set late [tcl::mathfunc::max {*}[lmap record $registers($clock) {lindex $record 3}]]
  set mean_arrival($clock) $mean
  puts [format "%-9s %6d %7.1f %7.1f %7.1f %7.1f %8.1f %8d of %d %9.1f" $clock $count $low $mean $high \
    [expr {$high - $low}] [expr {[percentile $mids 0.98] - [percentile $mids 0.02]}] $inside $count [expr {$late - $early}]]
}

# BRANCHES
# Port rows are subsets of the free and gated rows.
proc group_row {label records mean} {
  if {![llength $records]} {
    puts [format "  %-30s %6d" $label 0]
    return
  }
  set mids [lmap record $records {lindex $record 1}]
  lassign [stats $mids] count low average high
  set outside 0
  foreach time $mids {
    if {abs($time - $mean) > $::window} {
      incr outside
    }
  }
  puts [format "  %-30s %6d %7.1f %7.1f %7.1f %+8.1f %8d" $label $count $low $average $high \
    [expr {$average - $mean}] $outside]
}

foreach clock $clocks {
  set mean $mean_arrival($clock)
  puts ""
  puts "$clock branches (offset of the group mean from the register mean)"
  puts [format "  %-30s %6s %7s %7s %7s %8s %8s" branch count min mean max offset outside]
  set free [lsearch -all -inline -exact -index 4 $registers($clock) ""]
  set gated [lsearch -all -inline -not -exact -index 4 $registers($clock) ""]
  group_row "free" [lsearch -all -inline -exact -index 7 $free 0] $mean
  group_row "free, behind delaybuf_*" [lsearch -all -inline -not -exact -index 7 $free 0] $mean
  group_row "gated" [lsearch -all -inline -exact -index 6 $gated 0] $mean
  group_row "gated, behind clock_delay_*" [lsearch -all -inline -not -exact -index 6 $gated 0] $mean
  foreach side {west east north} {
    set ported [lsearch -all -inline -exact -index 8 $registers($clock) $side]
    if {[llength $ported]} {
      group_row "$side port registers" $ported $mean
    }
  }
  foreach record $srams($clock) {
    lassign $record pin mid
    puts [format "  %-30s %6s %7s %7.1f %7s %+8.1f" "SRAM [file dirname $pin]" "" "" $mid "" [expr {$mid - $mean}]]
  }

  puts "$clock levels from the port (buffers and gates)"
  puts [format "  %-30s %6s %7s %7s %7s %8s %8s" levels count min mean max offset outside]
  foreach levels [lsort -integer -unique [lmap record $registers($clock) {lindex $record 5}]] {
    group_row $levels [lsearch -all -inline -exact -index 5 $registers($clock) $levels] $mean
  }

  set branches {}
  foreach record $gated {
    dict lappend branches [string map {\\ {}} [lindex $record 4]] $record
  }
  set ranked {}
  dict for {gate records} $branches {
    set average [expr {[tcl::mathop::+ {*}[lmap record $records {lindex $record 1}]] / [llength $records]}]
    lappend ranked [list [expr {$average - $mean}] $gate [llength $records]]
  }
  if {[llength $ranked]} {
    puts "$clock clock gates furthest from the mean"
    set ranked [lsort -real -index 0 $ranked]
    set shown [lsort -unique [concat [lrange $ranked 0 3] [lrange $ranked end-3 end]]]
    foreach item [lsort -real -index 0 $shown] {
      lassign $item offset gate count
      puts [format "  %+7.1f  %4d registers  %s" $offset $count $gate]
    }
  }

  puts "$clock earliest and latest registers"
  set sorted [lsort -real -index 1 $registers($clock)]
  foreach record [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    lassign $record pin mid early late gate levels flow_delay tree_delay side
    set branch [expr {$gate eq "" ? "free" : "gate [string map {\\ {}} $gate]"}]
    puts [format "  %7.1f  %s (%s, %d levels)" $mid $pin $branch $levels]
  }

  set ported [lsearch -all -inline -not -exact -index 8 $registers($clock) ""]
  if {[llength $ported]} {
    set furthest 0.0
    foreach record $ported {
      set furthest [expr {max($furthest, abs([lindex $record 1] - $mean))}]
    }
    puts [format "$clock port registers: at most %.1f ps from the mean" $furthest]
  }
}

# SLEW
# Every pin of both trees is held to 60 ps at every corner and mode: tree
# buffer inputs and outputs, clock gate pins, SRAM clock pins and register
# clock pins. A pin that the timing graph lacks or that has no slew is a miss.
set clock_slew_limit 60.0 ;# ps
set pin_kinds {cell_input cell_output gate_input gate_output register_clock sram_clock}
set slews {}
foreach clock $clocks {
  foreach item $tree_pins($clock) {
    lassign $item pin kind
    set name [string map {\\ {}} $pin]
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      miss "$clock: tree pin $name ($kind) not in the timing graph"
      continue
    }
    set slew [get_property $sta_pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
      miss "$clock: no slew at $name ($kind)"
      continue
    }
    lappend slews [list $clock $name $kind $slew $pin]
  }
}

puts ""
puts [format "clock tree slew at %s in %s mode, limit %.0f ps" $corner $mode $clock_slew_limit]
puts [format "  %-9s %-15s %6s %8s %5s  %s" clock pin count worst over "worst pin"]
foreach clock $clocks {
  foreach kind $pin_kinds {
    set group [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $slews $clock] $kind]
    if {![llength $group]} {
      continue
    }
    set group [lsort -real -decreasing -index 3 $group]
    set over 0
    foreach item $group {
      if {[lindex $item 3] > $clock_slew_limit} {
        incr over
      }
    }
    lassign [lindex $group 0] - pin - slew
    puts [format "  %-9s %-15s %6d %8.1f %5d  %s" $clock $kind [llength $group] $slew $over $pin]
  }
}

# Every kind that a tree must have is present, so that an empty group is
# never read as a pass.
foreach {clock kinds} {core_clk {cell_input cell_output gate_input gate_output register_clock sram_clock}
                       ring_clk {cell_input cell_output register_clock}} {
  foreach kind $kinds {
    if {![llength [lsearch -all -exact -index 2 [lsearch -all -inline -exact -index 0 $slews $clock] $kind]]} {
      miss "$clock: no $kind pin with a slew"
    }
  }
}

# WORST NETS
# The five nets with the slowest tree pins, with their driver, fanout and
# routed length, which is what the tree stage can change.
proc routed_length {net} {
  set name [$net getName]
  tee -quiet -variable text [list report_wire_length -net $name -detailed_route]
  if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
    return "?"
  }
  return $length
}

proc pin_net {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 $split-1]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin $split+1 end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

puts ""
puts "slowest clock tree pins and their nets"
set dbu [$block getDbUnitsPerMicron]
set shown {}
foreach item [lsort -real -decreasing -index 3 $slews] {
  lassign $item clock name kind slew pin
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    miss "$clock: no net at $name ($kind)"
    continue
  }
  if {[dict exists $shown [$net getName]]} {
    continue
  }
  dict set shown [$net getName] 1
  if {[dict size $shown] > 5} {
    break
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set driver [format "%s (%s at %.2f, %.2f)" [string map {\\ {}} [$inst getName]] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set driver "port [$bterm getName]"
  }
  puts [format "  %6.1f  %s (%s)" $slew $name $kind]
  puts [format "          net %s, %d loads, %s um routed, driven by %s" \
    [string map {\\ {}} [$net getName]] $loads [routed_length $net] $driver]
}

foreach item [lsort -real -decreasing -index 3 $slews] {
  lassign $item clock name kind slew
  if {$slew <= $clock_slew_limit} {
    break
  }
  miss [format "%s: slew %.1f ps at %s (%s), over %.0f ps" $clock $slew $name $kind $clock_slew_limit]
}

# CELLS
# Hold buffers are the resizer's hold repair cells, named hold and a number.
# Each is counted under the clock of the register at the end of its chain.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
set register_clock {}
foreach clock $clocks {
  foreach sink $sinks($clock) {
    dict set register_clock [[lindex $sink 6] getName] $clock
  }
}
proc chain_clock {inst} {
  global hold_buffers register_clock
  set clock other
  while {1} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return $clock
    }
    set next ""
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $register_clock [$load getName]]} {
        return [dict get $register_clock [$load getName]]
      }
      if {[dict exists $hold_buffers [$load getName]]} {
        set next $load
      }
    }
    if {$next eq ""} {
      return $clock
    }
    set inst $next
  }
}
set hold_count {}
dict for {name inst} $hold_buffers {
  dict incr hold_count [chain_clock $inst]
}

puts ""
puts [format "  %-9s %8s %12s %12s %6s %6s %13s" clock buffers delaybuf_* clock_delay_* other gates "hold buffers"]
foreach clock $clocks {
  set count [dict create buffer 0 tree_delay 0 flow_delay 0 other 0 gate 0]
  dict for {name kind} $cells($clock) {
    dict incr count $kind
  }
  puts [format "  %-9s %8d %12d %12d %6d %6d %13d" $clock [dict get $count buffer] [dict get $count tree_delay] \
    [dict get $count flow_delay] [dict get $count other] [dict get $count gate] \
    [expr {[dict exists $hold_count $clock] ? [dict get $hold_count $clock] : 0}]]
}
puts [format "  hold buffers %d in all, %d ending at a port or in logic" [dict size $hold_buffers] \
  [expr {[dict exists $hold_count other] ? [dict get $hold_count other] : 0}]]
foreach clock $clocks {
  foreach name [dict keys $cells($clock)] {
    if {[dict exists $hold_buffers $name]} {
      miss "$clock: hold buffer $name sits in the clock tree"
    }
  }
}

puts ""
if {$misses} {
  puts "clock_report: $misses misses"
  exit 1
}
puts "clock_report: every clock tree pin within $clock_slew_limit ps at $corner in $mode mode"
