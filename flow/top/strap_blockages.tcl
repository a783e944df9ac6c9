# Placement blockages under the spine's M7 straps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine between the bank rows
set spine_low [$block getCoreArea]
set spine_low [$spine_low yMin]
set spine_high [[$block getCoreArea] yMax]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldq_bank"} {
    continue
  }
  lappend banks $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}

# Every rail under an M7 strap carries a via stack from M2 to M7, whose M3 pads close the cells'
# pin access there every 0.54 um. No cell is placed under a strap inside the spine. The blockages
# are made after global placement, since the global placer counts every blockage against each region
# (a negative target density, then divergence), and detailed placement moves the cells aside.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set cell [$inst getBBox]
    if {[$cell yMin] >= $spine_low && [$cell yMax] <= $spine_high} {
      lappend fixed $inst
    }
  }
}
set straps 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box yMin] > $spine_low || [$box yMax] < $spine_high} {
        continue
      }
      # The blockage leaves out the rows of the fixed tap cells that already stand under the strap.
      set rows {}
      foreach inst $fixed {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
          lappend rows [list [$cell yMin] [$cell yMax]]
        }
      }
      set low $spine_low
      foreach row [lsort -integer -index 0 $rows] {
        lassign $row row_low row_high
        if {$row_low > $low} {
          odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $row_low
        }
        set low [expr {max($low, $row_high)}]
      }
      if {$low < $spine_high} {
        odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $spine_high
      }
      incr straps
    }
  }
}
utl::info FLW 230 "strap_blockages: no cells under $straps M7 straps in the spine"
