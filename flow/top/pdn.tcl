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
# M8 and M9 carry no signal, so their pitch is set by the banks' current (75 mA a bank, 420 of the
# block's 428 mW) alone. With the banks' M6 straps below and a pair every 21.6 um on M8 and
# 24.576 um on M9, the drop to the banks' straps read 1.99% on VDD and 1.56% on VSS in the project's
# check; at 7.2 and 8.192 um it reads 0.75% and 0.74% (runs/top_ir_1).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.496 -pitch 8.192 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts at the default 34 nm spacing break the 45 nm rule (17,119 markers in the first GDS).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts at the default pitch break the wire rules of the GDS check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# M6 straps cross the banks' M5 straps, which are their supply pins, and meet our M7 straps. A bank
# draws its current along the whole length of its straps, so a strap's end beyond the last M6
# strap of its net hangs on the strap alone. With a pair every 8.64 um that end was up to 8.6 um
# long. A VSS strap every 4.32 um from 1.35 um above the bank's lower edge, and a VDD strap 2.16 um
# above each, leave at most 4.1 um at any strap's end in either orientation of the bank, and put a
# strap of each net within 1.4 um of the full straps' centres. With the mesh above, the drop to the
# banks' straps fell from 2.27% and 2.56% to 0.75% and 0.74% (runs/top_ir_1).
define_pdn_grid -macro -cells ldq_bank -name bank -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.35
add_pdn_connect -grid bank -layers {M5 M6}
# V6 cuts at the default 34 nm spacing break the 45 nm rule.
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
