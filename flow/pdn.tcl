# Power grid

source [file join [file dirname [info script]] open.tcl]

read_db $build/2_1_floorplan.odb
read_views $place_corners
read_constraints $project_dir/constraints/$design.func.sdc
set block [ord::get_db_block]

# Join every cell, macro and partition to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the rows from M1 and M2 rails under M5 and M6 straps
if {$design eq "tru"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {![info exists core_m5_pitch]} {
  set core_m5_pitch 5.4
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Carry the top's supply on M7 to M9
# The M6-M7 and M8-M9 cuts are spread apart, because pdngen's default arrays break the via spacing rules.
if {$design eq "tru"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Reach each partition's M6 grid pins from the M7 straps that run over it
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tru_slice tru_filter} \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# Strap each SRAM's M4 supply pins from M5
if {$design eq "tru_slice"} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# Stop on a supply pin or a grid that is not connected
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
}
check_power_grid -net VDD -error_file $build/2_2_pdn.VDD.rpt
check_power_grid -net VSS -error_file $build/2_2_pdn.VSS.rpt

write_db $build/2_floorplan.odb
