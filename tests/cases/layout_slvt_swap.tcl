# expect: FAIL SLVT share
# Logic cells take their SLVT twins, up to a third of all instances.
set database [$block getDataBase]
set goal [expr {int(0.33 * [llength [$block getInsts]])}]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped >= $goal} break
  if {![regexp {^([A-Z]+[0-9]*x[0-9a-z]+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} continue
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|TIE)} $cell]} continue
  set twin [$database findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
