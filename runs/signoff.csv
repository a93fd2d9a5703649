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
motala_iq_900,bench_cycles,2000
motala_iq_900,bench_dispatch_per_cycle,4
motala_iq_900,bench_issue_per_cycle,4
motala_iq_900,cell_area_um2,7650.45
motala_iq_900,core_area_um2,15598.8
motala_iq_900,die_area_um2,16727
motala_iq_900,excepted_endpoints,0
motala_iq_900,exceptions,2
motala_iq_900,hold_slack_ns,0.01369
motala_iq_900,period_ns,1.111
motala_iq_900,power_mw,128.68
motala_iq_900,setup_slack_ns,0.031779
motala_iq_900,synth_cells,41810
motala_iq_900,timed_endpoints,30478
motala_iq_900,wire_length_um,573488
motala_iq_compact,bench_cycles,2000
motala_iq_compact,bench_dispatch_per_cycle,4
motala_iq_compact,bench_issue_per_cycle,4
motala_iq_compact,cell_area_um2,7563.9
motala_iq_compact,core_area_um2,13985.3
motala_iq_compact,die_area_um2,15054
motala_iq_compact,die_aspect,1.5
motala_iq_compact,excepted_endpoints,0
motala_iq_compact,exceptions,1
motala_iq_compact,hold_slack_ns,0.013066
motala_iq_compact,period_ns,1.25
motala_iq_compact,power_mw,114.397
motala_iq_compact,setup_slack_ns,0.040274
motala_iq_compact,synth_cells,41842
motala_iq_compact,timed_endpoints,37333
motala_iq_compact,wire_length_um,548060
motala_iq_eco1,bench_cycles,2000
motala_iq_eco1,bench_dispatch_per_cycle,4
motala_iq_eco1,bench_issue_per_cycle,4
motala_iq_eco1,cell_area_um2,7268.58
motala_iq_eco1,core_area_um2,15598.8
motala_iq_eco1,die_area_um2,16727
motala_iq_eco1,excepted_endpoints,0
motala_iq_eco1,exceptions,2
motala_iq_eco1,hold_slack_ns,0.013826
motala_iq_eco1,period_ns,1.25
motala_iq_eco1,power_mw,113.88
motala_iq_eco1,setup_slack_ns,0.039769
motala_iq_eco1,synth_cells,40301
motala_iq_eco1,timed_endpoints,29774
motala_iq_eco1,wire_length_um,539288
motala_iq_eco2,bench_cycles,2000
motala_iq_eco2,bench_dispatch_per_cycle,4
motala_iq_eco2,bench_issue_per_cycle,4
motala_iq_eco2,cell_area_um2,7376.23
motala_iq_eco2,core_area_um2,15598.8
motala_iq_eco2,die_area_um2,16727
motala_iq_eco2,excepted_endpoints,0
motala_iq_eco2,exceptions,2
motala_iq_eco2,hold_slack_ns,0.011085
motala_iq_eco2,period_ns,1.25
motala_iq_eco2,power_mw,114.347
motala_iq_eco2,setup_slack_ns,0.057447
motala_iq_eco2,synth_cells,40747
motala_iq_eco2,timed_endpoints,29950
motala_iq_eco2,wire_length_um,582418
motala_iq_r2,bench_cycles,2000
motala_iq_r2,bench_dispatch_per_cycle,4
motala_iq_r2,bench_issue_per_cycle,4
motala_iq_r2,cell_area_um2,7376.23
motala_iq_r2,core_area_um2,15598.8
motala_iq_r2,die_area_um2,16727
motala_iq_r2,excepted_endpoints,0
motala_iq_r2,exceptions,2
motala_iq_r2,hold_slack_ns,0.011126
motala_iq_r2,period_ns,1.25
motala_iq_r2,power_mw,114.335
motala_iq_r2,setup_slack_ns,0.057586
motala_iq_r2,synth_cells,40620
motala_iq_r2,timed_endpoints,29942
motala_iq_r2,wire_length_um,581714
