# Pins, latencies and slews of a built clock tree

namespace eval ldq_clock_tree {
  # Every pin on the nets of the tree under root_net, each as {pin kind}. Kinds: buffer (input
  # or output of a buffer or inverter), gate (CLK and GCLK of a clock gate), register, macro.
  proc pins {root_net} {
    set nets [get_nets $root_net]
    if {![llength $nets]} {
      error "clock_tree: no net $root_net"
    }
    set found {}
    set seen {}
    set pending $nets
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set kind buffer
        } elseif {[string match "ICG*" $master]} {
          if {[get_property $pin lib_pin_name] ne "CLK"} {
            continue
          }
          set kind gate
        } elseif {[string match "fakeregfile*" $master] || [string match "fakeram*" $master]} {
          lappend found [list $pin macro]
          continue
        } else {
          lappend found [list $pin register]
          continue
        }
        lappend found [list $pin $kind]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found [list $output $kind]
          foreach next [get_nets -quiet -of_objects $output] {
            if {$next ne "NULL"} {
              lappend pending $next
            }
          }
        }
      }
    }
    return $found
  }

  proc number {value} {
    if {![string is double -strict $value]} {
      error "clock_tree: no timing value ($value)"
    }
    return $value
  }

  # {min mean max count} of the late rising arrival at the pins of one kind
  proc latency {tree kind} {
    set values {}
    foreach item $tree {
      lassign $item pin pin_kind
      if {$pin_kind eq $kind} {
        lappend values [number [get_property $pin arrival_max_rise]]
      }
    }
    if {![llength $values]} {
      return {}
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }

  # Worst slew among the pins of one kind, as {slew pin}
  proc worst_slew {tree kind} {
    set worst {}
    foreach item $tree {
      lassign $item pin pin_kind
      if {$pin_kind ne $kind} {
        continue
      }
      set slew [number [get_property $pin slew_max]]
      if {![llength $worst] || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    return $worst
  }

  proc summary {root_net} {
    set tree [pins $root_net]
    foreach kind {register macro} {
      set figures [latency $tree $kind]
      if {[llength $figures]} {
        lassign $figures low mean high count
        utl::info FLW 971 [format "clock_tree: %s latency to %d %s pins min %.1f mean %.1f max %.1f, spread %.1f" \
          $root_net $count $kind $low $mean $high [expr {$high - $low}]]
      }
    }
    foreach kind {buffer gate register macro} {
      set worst [worst_slew $tree $kind]
      if {[llength $worst]} {
        utl::info FLW 972 [format "clock_tree: worst %s pin slew %.1f at %s" $kind {*}$worst]
      }
    }
    return $tree
  }
}
