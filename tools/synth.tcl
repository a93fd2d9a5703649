# gatesyn tools/synth.tcl OUT_DIR SDC FILE..
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count 8

# slow corner, LVT first: flops come from the LVT library alone, SLVT and RVT add logic sizes
foreach flavour {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeregfile_32x46.lef

# The kit's bar on the smallest sizes holds, less the HB delay cells. Every flop must have an SDFH
# twin for the scan swap, so DFFHQx4, falling-edge, asynchronous and scan flops are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF*}
unset_dont_use HB*

# The full adder's sum has an arc from its own carry output, which the block's timing model leaves
# out, so a path through it read 6.6 ps optimistic in the model against flat timing. Adders are built
# from plain gates instead.
set_dont_use FAx1*
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Registers stay as written, with their own polarity, so that equivalence and the reset check pair
# them by name. Units are kept for the cell count and optimised across their borders.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# The revision stays a black box, so that each of its bits reaches the read logic on a net of its own.
read_rtl -top motala_iq -blackbox iq_revision {*}$sources
link_design motala_iq
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that a constant enable holds open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/synth_stages
report_results > $out/synth.rpt
report_checks -path_count 10 >> $out/synth.rpt
report_estimate >> $out/synth.rpt
report_cell_usage > $out/synth_cells.rpt
report_design_area >> $out/synth.rpt
write_netlist -flat -paths $out/synth_boxed.v
