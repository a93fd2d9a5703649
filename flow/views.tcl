set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
set_thread_count 4
file mkdir $views

# libraries of this corner alone
# With several corners loaded, write_timing_model mixes them (the fast model took the slow minimum period).
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $nldm/fakeregfile_32x46.lib

# routed block and its parasitics
read_db $build/final.odb
read_spef $build/final.spef
set design [[ord::get_db_block] getName]

# functional constraints without the port drivers
# write_timing_model can count the driving cell of clk into every arc, so set_driving_cell is skipped
# while the constraints are read. The top gives the ports its own slews.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# abstract and the constraints of each mode, once, from the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The first mode named takes over the constraints read above and drops them. Each mode then
  # starts from the whole file, port drivers included.
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    write_sdc -mode $mode $views/${design}_$mode.sdc
  }
}
