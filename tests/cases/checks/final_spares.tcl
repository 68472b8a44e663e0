# One gate of the first spare set is removed, as a repair that took it would.
foreach inst [$block getInsts] {
  if {[string match spare_*_NAND2x1_1 [$inst getName]]} {
    puts "removed [$inst getName]"
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
