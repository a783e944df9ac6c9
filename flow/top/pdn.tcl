# Power grid of ldq_top: rails in the spine, M6 straps over the banks, M7 straps and an M8/M9 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# The spine rails go straight up to the M7 straps, because an M6 strap would run along the rails
# and cut off those beneath it.
# The M9 straps are the block's supply pins, where the core's grid above lands on it.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Each M7 strap sits in the free band of one 3.072 um reservation period (see floorplan.tcl),
# VDD and VSS one period apart, a pair every four periods.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.528 -pitch 12.288 -offset 1.76
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 10.688 -pitch 24.576 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts at the default 34 nm spacing break the 45 nm rule (17,119 markers in the first GDS).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts at the default pitch break the wire rules of the GDS check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# M6 straps cross the banks' M5 straps, which are their supply pins, and meet our M7 straps.
define_pdn_grid -macro -cells ldq_bank -name bank -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.0
add_pdn_connect -grid bank -layers {M5 M6}
# V6 cuts at the default 34 nm spacing break the 45 nm rule.
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
