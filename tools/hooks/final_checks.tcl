# opens and rule markers on the routed design
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $build/8_final.drc.rpt
