# The tree buffer that drives the most other tree buffers, and no register,
# becomes an HB1xp67. Only buffer pins go over 60 ps, which a check on
# register clock pins alone would pass.
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set busiest NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }]
  if {[llength $loads] > $most && [llength [lsearch -all -inline -not -glob $loads clkbuf_*]] == 0} {
    set busiest $inst
    set most [llength $loads]
  }
}
if {$busiest eq "NULL" || $weak eq "NULL"} {
  error "no tree buffer or no HB1xp67 master"
}
$busiest swapMaster $weak
puts "[$busiest getName] is now HB1xp67 with $most tree buffer loads"
