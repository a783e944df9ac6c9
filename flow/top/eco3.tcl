# Third ECO on the routed top: one round of checks and repairs on the extraction of the database
# that the round before it routed
#
# The second ECO's route is the first one that no stage times: its repair saw the nets that it
# changed without parasitics, and the final stage only fills and writes. This stage reads the routed
# database with its own extraction at both corners and checks what sign-off checks of it: the slew and
# capacitance limits at every pin and setup and hold. A round that finds nothing under its thresholds
# writes TOP_ECO3_OUT.clean and changes nothing. Otherwise, where TOP_ECO3_REPAIR is 1, it repairs:
#  - Each net with a pin over the slew or capacitance target: its driver is sized up within its
#    family while that brings the net's pins under the target, timed on the net's own parasitics,
#    which a resize keeps; a net still over gets a repeater halfway between its driver and the
#    centroid of the pins still over, which takes those pins.
#  - Setup at its margin by sizing, Vt swaps and pin swaps only, so that no wire is added or
#    removed unseen, then hold at its margin.
# The changed cells are legalised alone, the changed nets lose their wires and get guides around the
# wires kept, and the next round routes them (eco3_route.tcl) and extracts again. Each violating net
# is listed with its driver, its loads and the span of its pins, so that the log shows where it came
# from.
#
# Settings (environment): TOP_ECO3_IN, the routed database; TOP_ECO3_SPEF, its extraction;
# TOP_ECO3_OUT, the stem of this round's files; TOP_ECO3_REPAIR; TOP_ECO3_SLEW_CLEAN and
# TOP_ECO3_SLEW_TARGET (ps), the slew limit taken for the check and for the repair where Liberty's is
# higher; TOP_ECO3_SETUP_CLEAN and TOP_ECO3_HOLD_CLEAN (ps), the least slacks that need no repair;
# TOP_ECO3_SETUP_MARGIN and TOP_ECO3_HOLD_MARGIN (ps), the repairs' margins.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO3_IN) 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(RESULTS_DIR)/$::env(TOP_ECO3_OUT)
file delete -force $out.clean $out.guide $out.placed.odb

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TOP_ECO3_SPEF)
}

# Pins over the slew or capacitance limit, Liberty's or the given one where that is lower, as
# {pin kind limit value} from the timer's own report. A report line that does not parse stops the stage.
proc eco3_violators {slew_limit} {
  set_max_transition $slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "---*" $line] || [string match "Pin *" $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance)$} $line -> word]} {
      set kind $word
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        utl::error FLW 1151 "eco3: violator before a section heading: $line"
      }
      lappend found [list $pin $kind $limit $value]
      continue
    }
    utl::error FLW 1152 "eco3: cannot read the limit report's line '$line'"
  }
  return $found
}

# A pin or port by the name that the report gives it, brackets literal
proc eco3_find {name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      return $pin
    }
    set port [get_ports -quiet $pattern]
    if {[llength $port] == 1} {
      return $port
    }
  }
  utl::error FLW 1153 "eco3: the limit report names $name, which is not one pin of the design"
}

# A net by its full name, brackets literal
proc eco3_net {name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
    set net [get_nets -quiet $pattern]
    if {[llength $net] == 1} {
      return $net
    }
  }
  utl::error FLW 1166 "eco3: no net $name"
}

# Each violating pin's net, as a dict from net name to the pins over
proc eco3_nets_of {violators} {
  set nets [dict create]
  foreach item $violators {
    set pin [eco3_find [lindex $item 0]]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    dict lappend nets [get_full_name $net] $pin
  }
  return $nets
}

# The pins of one net that the report gives as over
proc eco3_violators_on {net_name slew_limit} {
  set nets [eco3_nets_of [eco3_violators $slew_limit]]
  if {[dict exists $nets $net_name]} {
    return [dict get $nets $net_name]
  }
  return {}
}

# Half the perimeter of the box round a net's pins (um)
proc eco3_span {net} {
  set xs {}
  set ys {}
  foreach term [[sta::sta_to_db_net $net] getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

proc eco3_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc eco3_worst_load_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco3_report {tag slew_limit} {
  set violators [eco3_violators $slew_limit]
  set slew 0
  set cap 0
  foreach item $violators {
    if {[lindex $item 1] eq "slew"} {
      incr slew
    } else {
      incr cap
    }
  }
  utl::info FLW 1154 [format "eco3 %s: setup %.1f ps, hold %.1f ps, %d pins over slew and %d over capacitance at %s ps" \
    $tag [worst_slack -max] [worst_slack -min] $slew $cap $slew_limit]
  return $violators
}

set clean_slew $::env(TOP_ECO3_SLEW_CLEAN)
set target_slew $::env(TOP_ECO3_SLEW_TARGET)
set violators [eco3_report "on its extraction" $clean_slew]
set nets [eco3_nets_of $violators]
dict for {name pins} $nets {
  set net [eco3_net $name]
  set driver [eco3_driver $net]
  set driver_text [expr {[llength $driver] ? "[get_full_name $driver] ([get_property [get_cells -quiet -of_objects $driver] ref_name])" : "a port"}]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  utl::info FLW 1155 [format "eco3: net %s, driver %s, %d loads, %.1f um pin span, %d pins over, worst load slew %.1f ps" \
    $name $driver_text $loads [eco3_span $net] [llength $pins] [eco3_worst_load_slew $net]]
}

if {![llength $violators] && [worst_slack -max] >= $::env(TOP_ECO3_SETUP_CLEAN) \
      && [worst_slack -min] >= $::env(TOP_ECO3_HOLD_CLEAN)} {
  utl::info FLW 1156 "eco3: nothing under the thresholds"
  close [open $out.clean w]
  # The script runs as openroad's main script, where a bare return is an error.
  exit 0
}
if {!$::env(TOP_ECO3_REPAIR)} {
  utl::info FLW 1157 "eco3: repairs are left to sign-off's judgement: no round is left"
  exit 0
}

# Cells and pins as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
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

# Slew and capacitance
# A cell's family is the masters of the same function and threshold voltage, by their drive, that
# the flow does not exclude (DONT_USE_CELLS).
proc eco3_larger {cell} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} $name -> base drive fraction vt]} {
    return {}
  }
  set own [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set larger [dict create]
  foreach other [get_lib_cells -quiet "*/${base}x*_ASAP7_75t_${vt}"] {
    set other_name [get_name $other]
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $other_name]} {
        set excluded 1
      }
    }
    if {$excluded || ![regexp "^[string map {. \\.} $base]x(\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_${vt}\$" $other_name -> other_drive other_fraction]} {
      continue
    }
    set size [expr {$other_drive + ($other_fraction eq "" ? 0 : 0.5)}]
    if {$size > $own} {
      dict set larger $other_name $size
    }
  }
  set names {}
  foreach {other_name size} [lsort -stride 2 -index 1 -real [dict get $larger]] {
    lappend names $other_name
  }
  return $names
}

proc eco3_is_port {object} {
  return [string equal -nocase [sta::object_type $object] port]
}

proc eco3_pin_xy {pin} {
  if {[eco3_is_port $pin]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

set violators [eco3_violators $target_slew]
set nets [eco3_nets_of $violators]
set resized 0
set repeaters 0
set repeater_cell BUFx4_ASAP7_75t_R
set clock_nets 0
dict for {name pins} $nets {
  set net [eco3_net $name]
  # The clock trees are the tree stage's and the first ECO's; a clock net over is left to sign-off.
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
    utl::warn FLW 1167 "eco3: $name is a clock net, not repaired here"
    incr clock_nets
    continue
  }
  set driver [eco3_driver $net]
  set cell {}
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $cell]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
      set cell {}
    }
  }
  # Size up while the pins over the target become fewer
  if {[llength $cell]} {
    foreach larger [eco3_larger $cell] {
      set was [get_property $cell ref_name]
      set count [llength [eco3_violators_on $name $target_slew]]
      if {$count == 0} {
        break
      }
      replace_cell $cell $larger
      if {[llength [eco3_violators_on $name $target_slew]] >= $count} {
        replace_cell $cell $was
        break
      }
      incr resized
      utl::info FLW 1158 "eco3: [get_full_name $cell] $was to $larger on $name"
    }
  }
  set over {}
  set left [eco3_violators_on $name $target_slew]
  if {![llength $left]} {
    continue
  }
  foreach pin $left {
    if {![eco3_is_port $pin] && [get_property $pin direction] eq "input"} {
      lappend over $pin
    }
  }
  # Only the driver over (capacitance): the repeater takes every load
  if {![llength $over]} {
    set over [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  # A repeater halfway between the driver and the pins still over, taking those pins
  if {[llength $driver] == 1} {
    lassign [eco3_pin_xy $driver] driver_x driver_y
  } else {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port] != 1} {
      utl::error FLW 1164 "eco3: $name has no driving pin or port"
    }
    lassign [eco3_pin_xy $port] driver_x driver_y
  }
  set sum_x 0
  set sum_y 0
  foreach pin $over {
    lassign [eco3_pin_xy $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $over]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $over]) / 2.0 / $dbu}]
  set repeater eco3_rep_$::env(TOP_ECO3_OUT)_[incr repeaters]
  insert_buffer -buffer_cell $repeater_cell -net $net -load_pins $over \
    -location [list $x $y] -buffer_name $repeater -net_name ${repeater}_net
  utl::info FLW 1159 [format "eco3: %s at (%.1f, %.1f) on %s for %d pins" $repeater $x $y $name [llength $over]]
}
utl::info FLW 1160 "eco3: $resized drivers sized up, $repeaters repeaters, $clock_nets clock nets left"

# Setup, then hold
# As in the earlier ECOs the repair runs inside an incremental global route, without which a resized
# cell crashed the router's database callback.
source $::env(FASTROUTE_TCL)
source $::env(LDQ_ROOT)/flow/top/global_route_pre.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_ECO3_SETUP_MARGIN) -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO3_HOLD_MARGIN) -verbose
global_route -end_incremental -allow_congestion
eco3_report "after repair, new nets without parasitics" $clean_slew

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
utl::info FLW 1161 "eco3: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
if {![dict size $nets]} {
  utl::error FLW 1162 "eco3: the checks failed but the repair changed no net"
}

# Guides around the wires kept, for every net
global_route -congestion_iterations 30 -verbose
write_guides $out.guide
set input [open $out.guide]
set guided 0
while {[gets $input line] >= 0} {
  set word [string trim $line]
  if {$word ne "" && $word ne "(" && $word ne ")" && [llength $word] == 1 && [dict exists $nets $word]} {
    incr guided
  }
}
close $input
if {$guided != [dict size $nets]} {
  utl::error FLW 1163 "eco3: guides found for $guided of [dict size $nets] changed nets"
}
orfs_write_db $out.placed.odb
