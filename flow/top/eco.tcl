# ECO on the routed top from its own extraction: clock pin slew, hold and setup

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(LDQ_ROOT)/flow/common/clock_tree.tcl

set block [ord::get_db_block]
set clock_slew_target $::env(TOP_ECO_CLOCK_SLEW)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)

# Parasitics from the routed database's own extraction, read for both corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

proc eco_clock_pins_over {limit} {
  set over {}
  foreach clock {clk rp_clk} {
    foreach item [ldq_clock_tree::pins $clock] {
      lassign $item pin kind
      if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
        lappend over $pin
      }
    }
  }
  return $over
}

proc eco_report {tag} {
  set over [eco_clock_pins_over $::env(TOP_ECO_CLOCK_SLEW)]
  utl::info FLW 931 [format "eco %s: setup %.1f ps, hold %.1f ps, %d clock pins over %s ps" $tag \
    [worst_slack -max] [worst_slack -min] \
    [llength $over] $::env(TOP_ECO_CLOCK_SLEW)]
}
eco_report before

# A route that meets every target goes on unchanged, without another detailed route.
set guides $::env(RESULTS_DIR)/5_4_eco.guide
if {![llength [eco_clock_pins_over $clock_slew_target]] && [worst_slack -min] >= 0 && [worst_slack -max] >= 0} {
  utl::info FLW 935 "eco: nothing to repair"
  close [open $guides w]
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  return
}

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Each net's set of pins, so that a pin swap or a moved load is caught as well as a new pin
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

# Clock pins over the target
# Each driving tree buffer goes up in size while a pin of its net is over. A net still over at
# the largest size is split: a copy of the driver takes the loads east of the median.
set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set resized 0
set split 0
proc eco_worst_load_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set drivers {}
foreach pin [eco_clock_pins_over $clock_slew_target] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set db_inst [sta::sta_to_db_inst $cell]
  if {[$db_inst isDoNotTouch] || [lsearch $sizes [get_property $cell ref_name]] < 0} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name/Y]]
  while {[eco_worst_load_slew $net] > $clock_slew_target} {
    set index [lsearch $sizes [get_property $cell ref_name]]
    if {$index == [llength $sizes] - 1} {
      break
    }
    replace_cell $cell [lindex $sizes [expr {$index + 1}]]
    incr resized
  }
  if {[eco_worst_load_slew $net] <= $clock_slew_target} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  set loads {}
  foreach term [$db_net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $term $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set east [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy [odb::dbInst_create $block [$db_inst getMaster] ${name}_split]
  set copy_net [odb::dbNet_create $block [$db_net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$db_inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach item $east {
    lassign $item term x y
    $term disconnect
    $term connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $east]}] [expr {$sum_y / [llength $east]}]
  $copy setPlacementStatus PLACED
  incr split
}
global_connect
utl::info FLW 932 "eco: $resized clock buffer steps up, $split clock nets split"

# Data paths
# The repair runs inside an incremental global route. Without it, the first cell that the setup
# repair resized on a routed database crashed the router's database callback (signal 11 in
# grt::GlobalRouter::addDirtyNet, OpenROAD 26Q2). That route only estimates the changed nets for
# the repair, so congestion is allowed there; the guides come from the global route below.
# The setup repair does not buffer nets. Rebuffering builds each net's tree from its global route,
# which the incremental route lacks for a net that kept its detailed wires: in the third release 2.1
# run it stopped with RSZ-0074 (a route to 1 of 2 pins) after 70 iterations, at -20.3 ps. Without it,
# sizing, Vt swaps, pin swaps and two clones took the same database from -71.6 ps to +5.0 ps.
# Nor does it remove buffers. The resizer's buffer removal checks fanout and capacitance but not
# slew, and the net that it joins keeps only the extraction of its surviving part, since the
# parasitics here come from a SPEF: on the bank's routed database, five buffers removed this way left
# their loads reading 78 to 132 ps where a placement estimate of the joined nets gives 201 to 464 ps.
source $::env(FASTROUTE_TCL)
source $::env(LDQ_ROOT)/flow/top/global_route_pre.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -verbose
global_route -end_incremental -allow_congestion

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

# Wires of every net on a new, resized or moved cell, and of every net whose pins changed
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
utl::info FLW 933 "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"

# Guides
# With TOP_ECO_ROUTE = kept, every unchanged net keeps its wires: the global router routes only the
# nets without wires, around the wires kept, and writes the database's guides for every other net,
# and the detailed router then routes the changed nets around the kept wires, with the guides of
# every net at hand where it has to move a kept wire. With TOP_ECO_ROUTE = all, every signal wire
# is removed first and the whole design is routed again from new guides. A route of the changed
# nets whose guide file held only those nets left about 500 violations after three passes (top
# route 6), so the guide file always holds every net.
if {$::env(TOP_ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} elseif {$::env(TOP_ECO_ROUTE) ne "kept"} {
  utl::error FLW 991 "eco: TOP_ECO_ROUTE is $::env(TOP_ECO_ROUTE), not kept or all"
}
global_route -congestion_iterations 30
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
  utl::error FLW 992 "eco: guides found for $guided of [dict size $nets] changed nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
