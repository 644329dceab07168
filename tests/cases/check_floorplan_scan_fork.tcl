# Placed slice whose first scan input also drives a functional data pin, which the functional mode's setup
# exception on scan_in must not allow

read_db build/tru_slice/3_place.odb
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
set data [$victim findITerm D]
$data disconnect
$data connect $net
file mkdir build/cases
write_db build/cases/tru_slice_scan_fork.odb
