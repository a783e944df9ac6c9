# Clock tree buffers moved to the registers that they serve

# The tree builder lays out each subtree's branch points across the wrong axis when the subtree's
# registers lie in a flat band: for the 79 registers of one insert skid slot, spread over x = 2 to
# 94 um and y = 72 to 80 um, it put every buffer at x = 5.4 um with y from 40 to 112 um, and
# legalisation then packed them into the spine at the band's west end. Its registers' grouping into
# leaves follows the band (each leaf's registers lie within 12 to 28 um), so the leaf nets carried
# the whole band's length from their buffer, which arrived up to 119 ps slow at the far registers
# in sign-off of top route 5.
#
# Here every buffer of the built tree keeps its loads and moves to the centre of the clock pins
# that it serves at the end of its branch (registers, clock gates and the banks' clock pins),
# bottom up. The placer's legalisation runs afterwards.

namespace eval ldq_clock_place {
  # A buffer of the tree: a buffer on a clock net that the tree builder or repair put there
  proc is_tree_buffer {inst} {
    if {[$inst isDoNotTouch] || [$inst isFixed]} {
      return 0
    }
    regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]
  }

  proc output_net {inst} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getNet]
      }
    }
    return NULL
  }

  proc term_center {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
  }

  # Sum of x, sum of y and count of the end pins below net; records each tree buffer's centre
  proc collect {net depth} {
    variable centres
    set sx 0
    set sy 0
    set count 0
    if {$net eq "NULL" || $depth > 64} {
      return [list 0 0 0]
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_tree_buffer $inst]} {
        lassign [collect [output_net $inst] [expr {$depth + 1}]] bx by bn
        if {$bn > 0} {
          dict set centres [$inst getName] [list $inst [expr {$bx / $bn}] [expr {$by / $bn}] $bn]
        }
      } else {
        lassign [term_center $term] bx by
        set bn 1
        set bx [expr {double($bx)}]
        set by [expr {double($by)}]
      }
      set sx [expr {$sx + $bx}]
      set sy [expr {$sy + $by}]
      incr count $bn
    }
    list $sx $sy $count
  }

  proc run {} {
    variable centres
    set centres [dict create]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    # Roots: clock nets whose driver is not a tree buffer (ports, fixed port buffers, clock gates)
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver ne "NULL" && [is_tree_buffer $driver]} {
        continue
      }
      collect $net 0
    }
    set moved 0
    set distance 0.0
    set longest 0.0
    set dbu [$block getDbUnitsPerMicron]
    dict for {name item} $centres {
      lassign $item inst x y count
      set box [$inst getBBox]
      set x [expr {round($x - [$box getDX] / 2.0)}]
      set y [expr {round($y - [$box getDY] / 2.0)}]
      set x [expr {max([$core xMin], min([$core xMax] - [$box getDX], $x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$box getDY], $y))}]
      lassign [$inst getLocation] old_x old_y
      set step [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
      set distance [expr {$distance + $step}]
      set longest [expr {max($longest, $step)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    utl::info FLW 945 [format "clock_place: %d tree buffers moved to the centre of their clock pins, %.0f um in all, at most %.1f um" \
      $moved $distance $longest]
    return $moved
  }
}
