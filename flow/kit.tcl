# ASAP7 views and settings shared by the layout stages

set_thread_count 4

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sram_master fakeregfile_32x46

# Views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef $platform_dir/lef/$sram_master.lef

# Slow corner libraries (SS, 0.63 V, 100 C); the SRAM has a typical view only
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$sram_master.lib

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Cells the repairs may not use
# The fractional drives crowd the pins, the scan and gate cells are placed only on purpose,
# and SLVT is left to synthesis so that its share stays where synthesis put it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Routing layers
# Signals keep within M1 to M7 and leave M1 to the cells' pins and rails, as the kit's flow
# does. M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Macro keep-outs
set sram_halo 1.08
set sram_channel 12.0
