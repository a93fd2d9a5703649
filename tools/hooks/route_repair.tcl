# repair on extracted wires, routed again where it changed cells
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 10 -rounds 3
finish_route
