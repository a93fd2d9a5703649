# repair on extracted wires, with legal placement and routing of what changed, extracted again each round
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin -rounds 4
puts "route markers left: [finish_route]"
