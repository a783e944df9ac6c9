# Helpers of the ECOs' detailed routes: nets freed for another attempt, and the guides of inner
# clock nets on the clock's layers
#
# Nets freed for another attempt at an ECO's detailed route
#
# The detailed router can stop on a routed database with DRT-1231, a pin without an access point,
# on a net whose wires the ECO kept. The route stage then lists that pin and routes again from the
# same placed database with the wires of the listed pins' nets removed as well; those nets keep
# their guides. Each line of the list is a pin as the router names it, instance/terminal, with the
# instance's brackets escaped or not. A listed pin that cannot be found, or whose net has no wires
# left to remove, is an error, since another attempt could not differ from the last.

proc eco_free_listed_nets {block list_file} {
  if {$list_file eq "" || ![file exists $list_file]} {
    return 0
  }
  set freed 0
  set input [open $list_file]
  while {[gets $input line] >= 0} {
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    if {$slash < 1} {
      utl::error FLW 994 "eco route: cannot read the listed pin '$pin'"
    }
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 995 "eco route: no instance for the listed pin $pin"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 996 "eco route: no net on the listed pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 997 "eco route: [$net getName] on the listed pin $pin has no wires to remove"
    }
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 998 "eco route: wires of [$net getName] removed for $pin"
    incr freed
  }
  close $input
  return $freed
}

# Guides of an ECO's inner clock nets on the clock's layers
#
# The ECO's global route, which routes the changed nets around the wires kept, does not keep an
# inner clock net (one whose loads are all tree buffers) on the platform's clock layers, M4 to M7,
# as the top's global route did. In the first part of the release 2.1 run (runs/release_2_1) the
# first ECO stepped up clkbuf_2_3__f_clk_spine_regs. Its output net had 2.6 um of its 110.5 um of
# wire on M2 and M3 after the route and 115.8 um of 163.1 um after the ECO, its input net 1.1 of
# 45.1 um and 41.7 of 68.4 um. The leaves below it became 18 ps later at SS, and the port skew
# 72.0 ps (limit 62.5). A global route of those two nets alone on the route's database, with every
# other wire kept, put them on M2 and M3 again with the clock layers set again, and on M4 to M7 with
# the signal layers set to M4 to M7. So before an ECO's detailed route, the inner clock nets without
# wires are routed once more with the signal layers set to the clock's, their guides replace theirs
# in a copy of the ECO's guides, and the layers are set back. The other nets without wires are
# routed in that pass too, but their guides are not taken.

namespace eval ldq_eco_clock_guides {
  # Inner clock nets of the block that have no wires
  proc nets {block} {
    set names {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} {
        continue
      }
      set loads 0
      set inner 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        incr loads
        if {![regexp {^(BUF|CKBUF)} [[[$term getInst] getMaster] getName]]} {
          set inner 0
          break
        }
      }
      if {$inner && $loads > 0} {
        lappend names [$net getName]
      }
    }
    return $names
  }

  # A guide file as a dict from net name to its lines, in the file's order
  proc read_file {path} {
    set blocks [dict create]
    set input [open $path]
    set name ""
    set lines {}
    set inside 0
    while {[gets $input line] >= 0} {
      set word [string trim $line]
      if {$word eq ""} {
        continue
      }
      if {!$inside && $word ne "("} {
        set name $word
      } elseif {$word eq "("} {
        set inside 1
        set lines {}
      } elseif {$word eq ")"} {
        set inside 0
        dict set blocks $name $lines
      } else {
        lappend lines $word
      }
    }
    close $input
    if {$inside} {
      utl::error FLW 939 "eco clock guides: $path ends inside the guides of $name"
    }
    return $blocks
  }

  proc layer_name {index} {
    [[ord::get_db_tech] findRoutingLayer $index] getName
  }

  # Writes merged: the guides of guides, with those of the inner clock nets without wires from a
  # global route on the clock's layers. Returns the number of nets whose guides were replaced.
  proc run {guides merged scratch} {
    set block [ord::get_db_block]
    set names [nets $block]
    if {![llength $names]} {
      file copy -force $guides $merged
      utl::info FLW 929 "eco clock guides: no inner clock net to route again"
      return 0
    }
    set signal_layers "[layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]]"
    set clock_layers "[layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]"
    set_routing_layers -signal $clock_layers -clock $clock_layers
    global_route -congestion_iterations 30
    write_guides $scratch
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {"[layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]]" ne $signal_layers} {
      utl::error FLW 940 "eco clock guides: the signal layers were not set back to $signal_layers"
    }

    set clock [read_file $scratch]
    set all [read_file $guides]
    foreach name $names {
      if {![dict exists $clock $name]} {
        utl::error FLW 938 "eco clock guides: the clock layers' route has no guides for $name"
      }
      if {![dict exists $all $name]} {
        utl::error FLW 937 "eco clock guides: the ECO's guides have none for $name"
      }
      dict set all $name [dict get $clock $name]
    }
    set output [open $merged w]
    dict for {name lines} $all {
      puts $output $name
      puts $output "("
      foreach line $lines {
        puts $output $line
      }
      puts $output ")"
    }
    close $output
    utl::info FLW 936 "eco clock guides: [llength $names] inner clock nets guided on $clock_layers: [join $names { }]"
    return [llength $names]
  }
}
