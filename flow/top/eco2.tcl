# Second ECO on the routed top: bank input drivers, hold and setup, routed on the first ECO's guides

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics from extraction, read for both corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco2_in.spef
}

proc eco_report {tag} {
  utl::info FLW 941 [format "eco2 %s: setup %.1f ps, hold %.1f ps" $tag [worst_slack -max] [worst_slack -min]]
}
eco_report before

# Cells and pins as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Each net's set of pins, so that a pin swap is caught as well as a new pin
proc eco_net_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "port/[$bterm getName]"
  }
  return [lsort $terms]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [eco_net_terms $net]
}

# Bank input drivers
# A long wire keeps a bank input's edge slow whatever the driver's size, and the views charge the
# slow edge inside the bank. Each bank input net that flat timing lists at SS gets a repeater halfway
# between its driver and the bank pins where the edge there is over the views' transition limit.
# The new nets have no parasitics until the final extraction, so flat timing after the route
# judges the result.
set bank_slew $::env(TOP_ECO_BANK_SLEW)
set repeater_cell BUFx4_ASAP7_75t_R
proc eco_bank_loads {net} {
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] eq "ldq_bank"} {
      lappend loads $load
    }
  }
  return $loads
}

proc eco_worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco_pin_xy {pin} {
  set term [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

set listed 0
set repeaters 0
set handle [open $::env(TOP_ECO_BANK_DRIVERS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  incr listed
  set cell [get_cells -quiet [lindex $line 0]]
  if {![llength $cell]} {
    utl::error FLW 942 "eco2: flat timing names [lindex $line 0], which is not in the database"
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $output]
    set loads [eco_bank_loads $net]
    if {![llength $loads] || [eco_worst_slew $loads] <= $bank_slew} {
      continue
    }
    lassign [eco_pin_xy $output] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [eco_pin_xy $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    set name eco_bank_rep_[incr repeaters]
    set before_slew [eco_worst_slew $loads]
    insert_buffer -buffer_cell $repeater_cell -net [get_full_name $net] \
      -load_pins [get_full_name $loads] -location [list $x $y] -buffer_name $name -net_name ${name}_net
    utl::info FLW 944 [format "eco2: %s at (%.1f, %.1f) for %s, %d bank inputs at %.1f ps" $name \
      $x $y [get_full_name $cell] [llength $loads] $before_slew]
  }
}
close $handle
utl::info FLW 943 "eco2: $listed bank input drivers listed, $repeaters repeaters"
eco_report "after bank repeaters"

# Data paths
# Setup is repaired through the views with a margin that covers what the full route moves, and hold
# after it, since hold repair keeps the setup slack that it finds. The repair neither clones gates,
# buffers nets nor removes buffers: the new wires of each would be timed here without parasitics (a
# joined net keeps only the extraction of its surviving part), and a clone on a bank input path once
# read 50 ps worse in flat timing after the route.
# As in the first ECO, the repair runs inside an incremental global route, without which a resized
# cell crashed the router's database callback.
source $::env(FASTROUTE_TCL)
source $::env(LDQ_ROOT)/flow/top/global_route_pre.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
global_route -end_incremental -allow_congestion
eco_report "after repair"

# Placement of new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets to route again
# Every net on a new, resized or moved cell, and every net whose pins changed
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_terms $net])} {
    dict set nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 945 "eco2: [llength $changed] new or resized cells, [dict size $nets] nets with new guides"

# A route that needs no change goes on as it is, without another detailed route.
set guides $::env(RESULTS_DIR)/5_5_eco2.guide
if {![llength $changed] && ![dict size $nets]} {
  utl::info FLW 948 "eco2: nothing to repair"
  close [open $guides w]
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco2_placed.odb
  return
}

# Guides
# The global router routes only the nets without wires, around the wires kept, and writes the
# database's guides for every other net, so the guides stay those of the first ECO's route.
global_route -congestion_iterations 30 -verbose
write_guides $guides
set input [open $guides]
set guided 0
while {[gets $input line] >= 0} {
  set word [string trim $line]
  if {$word ne "" && $word ne "(" && $word ne ")" && [llength $word] == 1 && [dict exists $nets $word]} {
    incr guided
  }
}
close $input
if {$guided != [dict size $nets]} {
  utl::error FLW 946 "eco2: guides found for $guided of [dict size $nets] changed nets"
}

# With TOP_ECO_ROUTE = kept, every unchanged wire stays and the detailed router routes the changed
# nets around them; with all, every signal wire is removed and the whole design is routed again
# from these guides.
if {$::env(TOP_ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} elseif {$::env(TOP_ECO_ROUTE) ne "kept"} {
  utl::error FLW 993 "eco2: TOP_ECO_ROUTE is $::env(TOP_ECO_ROUTE), not kept or all"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco2_placed.odb
