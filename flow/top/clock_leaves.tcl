# Registers given to the nearest leaf of their subtree

# Once the tree's buffers sit at their clock pins, a register can lie nearer another leaf of the
# same subtree than its own. Leaves of one subtree and depth are interchangeable, and each keeps at
# most max_sinks registers.

namespace eval ldq_clock_leaves {
  variable buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

  proc is_buffer {inst} {
    regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]
  }

  proc is_register_clock {term} {
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || ![regexp {^S?DF} [$master getName]]} {
      return 0
    }
    expr {[[$term getMTerm] getName] eq "CLK"}
  }

  proc driver {net} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        return $term
      }
    }
    return NULL
  }

  # Root net of the subtree that holds net: the first net upward that a buffer does not drive
  proc root_of {net} {
    set seen 0
    while {1} {
      set term [driver $net]
      if {$term eq "NULL" || ![is_buffer [$term getInst]] || [[$term getInst] isDoNotTouch]} {
        return $net
      }
      set input NULL
      foreach other [[$term getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set input [$other getNet]
        }
      }
      if {$input eq "NULL" || [incr seen] > 64} {
        return $net
      }
      set net $input
    }
  }

  # Depth of a net below its root, in buffers
  proc depth {net} {
    set depth 0
    while {1} {
      set term [driver $net]
      if {$term eq "NULL" || ![is_buffer [$term getInst]] || [[$term getInst] isDoNotTouch]} {
        return $depth
      }
      set input NULL
      foreach other [[$term getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set input [$other getNet]
        }
      }
      if {$input eq "NULL" || [incr depth] > 64} {
        return $depth
      }
      set net $input
    }
  }

  proc center {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
  }

  proc run {max_sinks} {
    set block [ord::get_db_block]
    # Leaf buffers: tree buffers that drive register clock pins, grouped by root and depth
    set groups [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set term [driver $net]
      if {$term eq "NULL" || ![is_buffer [$term getInst]] || [[$term getInst] isDoNotTouch]} {
        continue
      }
      set sinks {}
      set others 0
      foreach load [$net getITerms] {
        if {$load eq $term} {
          continue
        }
        if {[is_register_clock $load]} {
          lappend sinks $load
        } else {
          incr others
        }
      }
      if {![llength $sinks]} {
        continue
      }
      set key "[[root_of $net] getName] [depth $net]"
      dict lappend groups $key [list $net $term $others $sinks]
    }

    set moved 0
    set leaves 0
    set longest_before 0.0
    set longest_after 0.0
    dict for {key members} $groups {
      if {[llength $members] < 2} {
        continue
      }
      # Every (sink, leaf) pair by distance, then each sink to the nearest leaf with room
      set pairs {}
      set sinks {}
      set count [dict create]
      foreach member $members {
        lassign $member net term others net_sinks
        dict set count $net $others
        lassign [center $term] bx by
        foreach sink $net_sinks {
          lappend sinks [list $sink $net]
        }
      }
      foreach item $sinks {
        lassign $item sink old
        lassign [center $sink] sx sy
        foreach member $members {
          lassign $member net term
          lassign [center $term] bx by
          lappend pairs [list [expr {abs($sx - $bx) + abs($sy - $by)}] $sink $old $net]
        }
      }
      set placed [dict create]
      foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance sink old net
        if {[dict exists $placed $sink] || [dict get $count $net] >= $max_sinks} {
          continue
        }
        dict set placed $sink $net
        dict incr count $net
        if {$net ne $old} {
          $sink disconnect
          $sink connect $net
          incr moved
        }
      }
      if {[dict size $placed] != [llength $sinks]} {
        utl::error FLW 941 "clock_leaves: $key has [llength $sinks] registers and room for [dict size $placed]"
      }
      incr leaves [llength $members]
    }
    utl::info FLW 942 "clock_leaves: $moved register clock pins moved among $leaves leaf buffers of [dict size $groups] subtrees"
    return $moved
  }

  # Longest leaf net, as the half perimeter of its pins, in um
  proc report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst 0
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set box [$net getTermBBox]
      set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
      if {$span > 40} {
        incr over
      }
      if {$span > $worst} {
        set worst $span
        set name [$net getName]
      }
    }
    utl::info FLW 943 [format "clock_leaves: longest clock net %s %.1f um; %d nets over 40 um" $name $worst $over]
  }
}
