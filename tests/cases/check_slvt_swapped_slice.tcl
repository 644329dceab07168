# Placed slice with every other cell swapped to SLVT

read_db build/tru_slice/3_place.odb
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} $name -> base flavour] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$cells % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped of $cells cells to SLVT"
file mkdir build/cases
write_db build/cases/tru_slice_slvt.odb
