source [file dirname [info script]]/setup.tcl
read_db $build/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. M5 to M7 stay sparse because the tag buses need those layers. M8 and M9 carry
# power alone, and each is filled with straps 0.48 um wide and 0.04 um apart, since a strap of
# 0.5 um or more needs 0.5 to 1 um of space and so leaves less metal. A bump pad then covers 15
# or 16 straps of its net, and M8 carries the macro row's current east and west to the bump
# columns. The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants more room between V6 and between V8 cuts than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Payload macros. M5 straps over each macro join its M4 supply pins, and M6 and M7 straps lie closer
# than over the logic. Each macro draws about 6 mW, so it gets two M7 straps of each net that take
# its current straight up to M8. Without them it reached the core's M7 only along the M6 straps.
define_pdn_grid -macro -name payload -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid payload -layer M5 -width 0.12 -pitch 1.44 -offset 0.6
add_pdn_stripe -grid payload -layer M6 -width 0.288 -pitch 2.88 -offset 0.72
add_pdn_stripe -grid payload -layer M7 -width 0.288 -pitch 2.88 -offset 0.72
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid payload -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
write_db $build/2_pdn.odb
