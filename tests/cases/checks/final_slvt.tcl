# Every other logic cell is swapped to its SLVT twin, which puts about half of
# the cells on SLVT. The spare cells keep their masters.
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    continue
  }
  if {[string match TAPCELL* $base] || [string match spare_* [$inst getName]] || [incr count] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
