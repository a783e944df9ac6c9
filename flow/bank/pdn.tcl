# Bank supply grid: M1 and M2 rails, M5 straps as the supply pins, macro M4 pins joined from M5

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows beside the register files end at the macros' halo. At a 5.4 um pitch a rail there ran
# 4.2 um from its end to the nearest strap, and the clock buffers at that end dropped 0.57%.
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# Register files
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Extra straps over the register files
# Each macro draws about 8 mA through eleven M4 pin stripes a rail, and with one V4 cut a stripe
# at 11.8 ohm the drop reached 12 mV. Four more straps a rail share that current. They go in as a
# second grid over the finished one, because a macro grid with straps of its own would cut the
# core straps at the macro, and the macro's M4 pins would then be the only link between the two.
# The flow's own pdngen call builds this grid, and pdn_post.tcl makes the new straps supply pins.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name bank_built -existing
define_pdn_grid -name macro_straps -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {0 0 0 0} -default
add_pdn_stripe -grid macro_straps -layer M5 -width 0.12 -pitch 1.216 -offset 0.3
add_pdn_connect -grid macro_straps -layers {M4 M5}
