source [file join [file dirname [info script]] corners.tcl]
read_db $build/6_groute.odb
set ::SCAN_ENABLE_FREE 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $build/7_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source $hooks/route_finish.tcl
write_db $build/7_route.odb
