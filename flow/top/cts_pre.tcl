# Clock wires estimated on M5 rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Clock gates
# The RTL's ICGx1 drives a gated subtree along up to 100 um of the spine. Its slow edge made the
# gated branches of the first routed top arrive up to 116 ps after the mean, so every gate is built
# at ICGx4 before the tree.
foreach gate [get_cells -hierarchical * -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  replace_cell $gate ICGx4_ASAP7_75t_R
}
utl::info FLW 974 "clock gates: [llength [get_cells -hierarchical * -filter {ref_name == ICGx4_ASAP7_75t_R}]] at ICGx4"

# Clock gates split by cluster
# Each snoop queue slot's gate drives three bank select registers at x = 145 um and its other 35
# registers at x = 340 to 380 um, about 195 um apart, where every other gate's registers lie within
# 25 um gaps. One gated net across that gap left the three registers up to 230 ps after the mean at
# sign-off, so a gate whose registers fall into two clusters more than 50 um apart is copied, and
# the copy drives the smaller cluster from the same clock, enable and scan enable.
set block [ord::get_db_block]
set split_gap [expr {50 * [$block getDbUnitsPerMicron]}]
set split 0
foreach gate [get_cells -hierarchical * -filter "ref_name == ICGx4_ASAP7_75t_R"] {
  set inst [sta::sta_to_db_inst $gate]
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend loads [list $term $x $y]
    }
  }

  set gap 0
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $loads]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set step [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$step > $gap} {
        set gap $step
        set lower [lrange $sorted 0 [expr {$i - 1}]]
        set upper [lrange $sorted $i end]
      }
    }
  }
  if {$gap <= $split_gap} {
    continue
  }
  set moved [expr {[llength $lower] < [llength $upper] ? $lower : $upper}]

  set name [$inst getName]
  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [$gated getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach item $moved {
    set term [lindex $item 0]
    $term disconnect
    $term connect $copy_net
  }
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  utl::info FLW 976 [format "clock gates: %s split, %d of %d registers %.0f um away" $name [llength $moved] \
    [llength $loads] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
  incr split
}
utl::info FLW 977 "clock gates: $split split by cluster"

# Clock gates at their registers
# The tree builder joins each gate to the branch of the spine's tree nearest to the gate, and the
# gate then drives its own registers from there. The placer had put the snoop queue slots' gates at
# x = 143 um with most of their registers at x = 340 to 380 um, so each gated clock ran first west
# along the spine's west branch and then 260 um back east, and that group set the padding of the
# whole tree 210 ps above the next one. Each gate is moved to the centre of its registers' clock pins
# before the tree is built. The enable paths are data paths and are repaired with the rest.
set moved 0
set distance 0.0
foreach gate [get_cells -hierarchical * -filter "ref_name == ICGx4_ASAP7_75t_R"] {
  set inst [sta::sta_to_db_inst $gate]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round($sum_x / $count - [$box getDX] / 2.0)}]
  set y [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
utl::info FLW 975 [format "clock gates: %d moved to the centre of their registers, %.0f um in all" $moved $distance]
