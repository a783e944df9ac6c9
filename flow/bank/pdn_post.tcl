# Register file straps as supply pins

# The core straps that cross a macro are pins already, so only the extra ones lie within a macro.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set promoted 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    utl::error FLW 971 "pdn_post: $net_name has no supply pin"
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach box $macro_boxes {
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] - 2000 && [$shape yMax] <= [$box yMax] + 2000} {
          set pin [odb::dbBPin_create $port]
          odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $pin setPlacementStatus FIRM
          incr promoted
          break
        }
      }
    }
  }
}
utl::info FLW 973 "pdn_post: $promoted register file straps made supply pins"

# Straps a rail over each macro, core and extra ones together, each over most of its height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {([$box yMax] - [$box yMin]) / 5}]
  foreach net_name {VDD VSS} {
    set straps 0
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] <= [$box yMin] + $margin && [$shape yMax] >= [$box yMax] - $margin} {
          incr straps
        }
      }
    }
    if {$straps < 5} {
      utl::error FLW 972 "pdn_post: [$inst getName] has $straps M5 straps of $net_name across it"
    }
  }
}
