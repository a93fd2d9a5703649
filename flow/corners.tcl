set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set hooks [file join [file dirname [info script]] .. tools hooks]
set nldm $platform/lib/NLDM
set_thread_count 8

define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
  }

  # the macro has a typical view only, derated in the constraints
  read_liberty -corner $corner $nldm/fakeregfile_32x46.lib
}

# cells kept out of repair, as in placement
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL*
                             DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells HB*]

# every net priced exactly, with the platform's via resistances, which extraction would otherwise
# take as zero
proc extract_routed {} {
  global platform
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -exact -ext_model_file $platform/rcx_patterns.rules
}
