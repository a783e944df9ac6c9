# Scan chains of the top's own flops by location, once the cells have their global positions
source $::env(LDQ_ROOT)/flow/common/scan_stitch.tcl
ldq_scan::stitch $::env(SCAN_PLAN) $::env(SCAN_MAX_LENGTH) $::env(SCAN_NOT_LAST)

# Scan enable released for repair_design
[[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet] setDoNotTouch 0

# Scan port nets kept
# The flow's constraints hold scan_out to the functional period, so setup repair would otherwise
# remove the port buffers and leave a chain's last flop on the port.
foreach term [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$term getName]] && [$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 1
  }
}

# No cells under the spine's supply stacks
source $::env(LDQ_ROOT)/flow/top/strap_blockages.tcl

