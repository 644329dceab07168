# ASAP7 platform settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Name the threshold flavours
set flavour_tag(LVT) L
set flavour_tag(RVT) R
set flavour_tag(SLVT) SL

# Map with LVT and RVT, keep SLVT for repair
set map_flavours {LVT RVT}
set repair_flavours {LVT RVT SLVT}
set primary_tag L

# Name the corners by the Liberty suffix
set corner_suffix(SS) SS
set corner_suffix(FF) FF
set corner_suffix(TT) TT

proc corner_libs {corner flavours} {
  global lib_dir corner_suffix
  set files {}
  set suffix $corner_suffix($corner)
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
  }
  return $files
}

# Read the SRAM macro views
set macro_master fakeregfile_128x64
set macro_lef $lef_dir/fakeregfile_128x64.lef
set macro_lib $lib_dir/fakeregfile_128x64.lib

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $repair_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_$flavour_tag($flavour)_1x_220121a.lef
}

# Name the special cells
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_$primary_tag
set clock_gate_master ICGx1_ASAP7_75t_R
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Bar weak cells and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_SRAM}
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
