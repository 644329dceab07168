# First placement of a slice with 3,000 extra buffers, so that it starts above its utilization

read_db build/tru_slice/3_1_global.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $master padding_$index
}
file mkdir build/cases
write_db build/cases/tru_slice_padded.odb
