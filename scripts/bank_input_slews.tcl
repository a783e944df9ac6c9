# Transition at every bank input of the top, by pin group, at one corner (report only)

foreach library $::env(SLEWS_LIBS) {
  read_liberty $library
}
read_db $::env(SLEWS_ODB)
set ::clock_tree_built [expr {$::env(SLEWS_PARASITICS) ne "placement"}]
read_sdc $::env(SLEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch $::env(SLEWS_PARASITICS) {
  placement { source $::env(PLATFORM_DIR)/setRC.tcl; estimate_parasitics -placement }
  global_route { source $::env(PLATFORM_DIR)/setRC.tcl; estimate_parasitics -global_routing }
  default { read_spef $::env(SLEWS_PARASITICS) }
}

# Pins by group
set limit [expr {[info exists ::env(SLEWS_LIMIT)] ? $::env(SLEWS_LIMIT) : 1e9}]
set groups [dict create]
set all {}
foreach bank [get_cells -filter "ref_name == ldq_bank"] {
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    regexp {^([a-z]+)_?} $port -> group
    set slew [get_property $pin slew_max]
    dict lappend groups $group $slew
    lappend all [list $slew [get_full_name $pin]]
  }
}
if {![llength $all]} {
  error "bank_input_slews: no bank input pins found"
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}]]
}

puts [format "bank_input_slews: %s, parasitics %s, worst setup %.1f ps, worst hold %.1f ps" $::env(SLEWS_CORNER) \
  $::env(SLEWS_PARASITICS) [worst_slack -max] [worst_slack -min]]
puts [format "%-8s %6s %8s %8s %8s %8s %8s" group pins median p90 max ">60" ">limit"]
dict set groups all [lmap item $all { lindex $item 0 }]
dict for {group values} $groups {
  set over60 0
  set over_limit 0
  foreach value $values {
    if {$value > 60} { incr over60 }
    if {$value > $limit} { incr over_limit }
  }
  puts [format "%-8s %6d %8.1f %8.1f %8.1f %8d %8d" $group [llength $values] [quantile $values 0.5] \
    [quantile $values 0.9] [tcl::mathfunc::max {*}$values] $over60 $over_limit]
}

# Every pin's transition, where asked for
if {[info exists ::env(SLEWS_DUMP)]} {
  set dump [open $::env(SLEWS_DUMP) w]
  foreach item $all {
    puts $dump [format "%s %.1f" [lindex $item 1] [lindex $item 0]]
  }
  close $dump
}

# Worst pins and their drivers
puts "worst pins"
foreach item [lrange [lsort -real -decreasing -index 0 $all] 0 9] {
  lassign $item slew name
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  puts [format "  %7.1f  %s  from %s (%s)" $slew $name [expr {[llength $driver] ? [get_full_name $driver] : "-"}] $driver_cell]
}
