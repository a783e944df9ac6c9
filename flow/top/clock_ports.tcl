# Buffers of the clock ports in the centre channels

# The clk and rp_clk pins sit on the die edge above and below the centre channels, which have no
# rows, 57 um from the spine. Through that much wire the BUFx2 that drives each pin misses the clock
# slew limit at the slow corner. Each clock pin therefore gets a buffer in a short row next to the pin
# and a second one on the spine's edge row below the channel. Both are fixed before the power grid
# is built, so that the rails of the short row reach the M7 straps that cross the channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
if {$tap_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 301 "clock_ports: no $::env(TAP_CELL_NAME) or BUFx12_ASAP7_75t_L"
}

proc ldq_place_fixed {inst x y} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  $inst setOrient [expr {($y / $row_height) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# First site at or east of x where a cell of the given width overlaps no placed instance
proc ldq_free_site {row x width} {
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set box [$row getBBox]
  set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  while {$x + $width <= [$box xMax]} {
    set blocked 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMin] < $x + $width && [$other xMax] > $x
          && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        set blocked [$other xMax]
        break
      }
    }
    if {!$blocked} {
      return $x
    }
    set x [expr {$origin + (($blocked - $origin + $site_width - 1) / $site_width) * $site_width}]
  }
  utl::error FLW 302 "clock_ports: no free site in [$row getName] east of [expr {$x / 1000.0}] um"
}

set buffers {}
foreach port_name {clk rp_clk} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 303 "clock_ports: no port $port_name"
  }
  set pin [$port getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMax] == [$die yMax]} {
    set edge north
  } elseif {[$pin yMin] == [$die yMin]} {
    set edge south
  } else {
    utl::error FLW 304 "clock_ports: $port_name is not on the north or south edge"
  }

  # Channel between the two banks on either side of the pin
  set west_end [$die xMin]
  set east_end [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {($edge eq "north" && [$box yMax] != [$die yMax]) || ($edge eq "south" && [$box yMin] != [$die yMin])} {
      continue
    }
    if {[$box xMax] <= $pin_x && [$box xMax] > $west_end} {
      set west_end [$box xMax]
      set channel_low [$box yMin]
      set channel_high [$box yMax]
    }
    if {[$box xMin] >= $pin_x && [$box xMin] < $east_end} {
      set east_end [$box xMin]
    }
  }
  if {$west_end == [$die xMin] || $east_end == [$die xMax]} {
    utl::error FLW 305 "clock_ports: $port_name is not above a channel between two banks"
  }
  set row_low [expr {(($west_end + $halo + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($east_end - $halo - $row_low) / $site_width}]

  # Short row one row in from the die edge, with a tap cell at each end
  if {$edge eq "north"} {
    set row_y [expr {[$die yMax] - 2 * $row_height}]
  } else {
    set row_y [expr {[$die yMin] + $row_height}]
  }
  set row [odb::dbRow_create $block ${port_name}_PORT_ROW $site $row_low $row_y \
    [expr {($row_y / $row_height) % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_width]
  set row_high [expr {$row_low + $sites * $site_width}]
  foreach {side x} [list west $row_low east [expr {$row_high - [$tap_master getWidth]}]] {
    ldq_place_fixed [odb::dbInst_create $block $tap_master TAP_${port_name}_port_$side] $x $row_y
  }

  # Buffer next to the pin, then one on the spine's edge row below the channel
  set spine_row ""
  foreach other [$block getRows] {
    set box [$other getBBox]
    if {$other eq $row || [$box xMin] > $row_low || [$box xMax] < $row_high} {
      continue
    }
    if {($edge eq "north" && [$box yMax] <= $channel_low
         && ($spine_row eq "" || [$box yMin] > [[$spine_row getBBox] yMin]))
        || ($edge eq "south" && [$box yMin] >= $channel_high
         && ($spine_row eq "" || [$box yMin] < [[$spine_row getBBox] yMin]))} {
      set spine_row $other
    }
  }
  if {$spine_row eq ""} {
    utl::error FLW 306 "clock_ports: no spine row below the channel of $port_name"
  }
  # Two free sites on each side, since the placer pads this buffer and its neighbour by a site each
  set buffer_width [$buffer_master getWidth]
  set padded_width [expr {$buffer_width + 4 * $site_width}]
  set port_x [expr {[ldq_free_site $row [expr {max($row_low, $pin_x - $buffer_width / 2)}] $padded_width] + 2 * $site_width}]
  set spine_x [expr {[ldq_free_site $spine_row $port_x $padded_width] + 2 * $site_width}]

  set net [$port getNet]
  set loads [$net getITerms]
  set driver $net
  foreach {stage x y} [list port $port_x $row_y spine $spine_x [[$spine_row getBBox] yMin]] {
    set buffer [odb::dbInst_create $block $buffer_master ${port_name}_${stage}_buffer]
    set output [odb::dbNet_create $block ${port_name}_${stage}]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $output
    ldq_place_fixed $buffer $x $y
    lappend buffers $buffer
    set driver $output
    utl::info FLW 307 [format "clock_ports: %s at %.3f %.3f" [$buffer getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach load $loads {
    $load disconnect
    $load connect $driver
  }
}

# Supplies first, since odb connects no pin of a cell that is marked dont_touch
add_global_connection -net VDD -inst_pattern {^(clk|rp_clk)_(port|spine)_buffer$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^(clk|rp_clk)_(port|spine)_buffer$} -pin_pattern {^VSS$} -ground
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
