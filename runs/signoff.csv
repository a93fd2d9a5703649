name,figure,value
motala_iq,bench_cycles,2000
motala_iq,bench_dispatch_per_cycle,4
motala_iq,bench_issue_per_cycle,4
motala_iq,cell_area_um2,7267.84
motala_iq,core_area_um2,15598.8
motala_iq,die_area_um2,16727
motala_iq,excepted_endpoints,0
motala_iq,exceptions,2
motala_iq,hold_slack_ns,0.013826
motala_iq,period_ns,1.25
motala_iq,power_mw,113.879
motala_iq,setup_slack_ns,0.039735
motala_iq,synth_cells,40259
motala_iq,timed_endpoints,29774
motala_iq,wire_length_um,539271
