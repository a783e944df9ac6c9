# Planted faults for the IR check's spread model (scripts/ir_top.tcl), written as scratch copies of
# the routed top's database: GUARD_IR_CASE = orient places u_bank0 R180, layer adds a VDD pin shape
# on M4 to the bank's master, flat adds a VDD pin shape on M5 that is wider than it is tall.
foreach name {GUARD_IR_ODB GUARD_IR_CASE GUARD_IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir_plant: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(GUARD_IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bank [$block findInst u_bank0]
if {$bank eq "NULL"} {
  puts "ir_plant: FAIL no u_bank0"
  exit 1
}
set mterm [[$bank getMaster] findMTerm VDD]
set mpin [lindex [$mterm getMPins] 0]
set box [lindex [$mpin getGeometry] 0]
switch $::env(GUARD_IR_CASE) {
  orient {
    $bank setOrient R180
  }
  layer {
    odb::dbBox_create $mpin [$tech findLayer M4] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  flat {
    odb::dbBox_create $mpin [$tech findLayer M5] [$box xMin] [$box yMin] \
      [expr {[$box xMin] + 4000}] [expr {[$box yMin] + 100}]
  }
  default {
    puts "ir_plant: FAIL unknown case $::env(GUARD_IR_CASE)"
    exit 1
  }
}
puts "ir_plant: $::env(GUARD_IR_CASE) planted"
write_db $::env(GUARD_IR_OUT)
