# Static IR drop of ldq_top from its M9 supply pins, each bank drawn at its own sign-off power

proc fail {text} {
  puts "ir_top: FAIL $text"
  exit 1
}

foreach name {IR_ODB IR_LIBS IR_SDC IR_LIMITS IR_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(IR_ODB) $::env(IR_LIBS) $::env(IR_SDC) $::env(IR_LIMITS) \
                $::env(PLATFORM_DIR)/setRC.tcl] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $::env(IR_OUT)

# Limit and settings
set limit_pct ""
set section ""
set limits_file [open $::env(IR_LIMITS)]
foreach line [split [read $limits_file] "\n"] {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.eE+-]+)} $line -> limit_pct]} {
    break
  }
}
close $limits_file
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  fail "no ir_drop_pct under \[limits\] in $::env(IR_LIMITS)"
}

set supply_v 0.7
set bank_mw 52.4909
if {[info exists ::env(IR_BANK_MW)] && $::env(IR_BANK_MW) ne ""} {
  set bank_mw $::env(IR_BANK_MW)
}
if {![string is double -strict $bank_mw] || $bank_mw < 0} {
  fail "bank power '$bank_mw' is not a number of mW"
}
set bank_pins ideal
if {[info exists ::env(IR_BANK_PINS)] && $::env(IR_BANK_PINS) ne ""} {
  set bank_pins $::env(IR_BANK_PINS)
}
if {$bank_pins ni {ideal kit spread}} {
  fail "IR_BANK_PINS '$bank_pins' is not ideal, kit or spread"
}
set sink_pitch_um 1.08
if {[info exists ::env(IR_SINK_PITCH)] && $::env(IR_SINK_PITCH) ne ""} {
  set sink_pitch_um $::env(IR_SINK_PITCH)
}
if {![string is double -strict $sink_pitch_um] || $sink_pitch_um <= 0} {
  fail "IR_SINK_PITCH '$sink_pitch_um' is not a length in um"
}

# Design at the typical corner
if {[catch {
  read_db $::env(IR_ODB)
  foreach library $::env(IR_LIBS) {
    read_liberty $library
  }
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot load the design: $message"
}
set block [ord::get_db_block]

# Layer resistance
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, and PSM stops on a zero (PSM-0021). These are the
# values of the flow's final report, taken from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PSM injects an instance's current at one node per supply terminal, tied by 1 mOhm links to the
# centre of every pin shape (IRNetwork::generatePolygonsFromITerms and TermConnection in
# src/psm/src/ir_network.cpp and connection.h), and reports that node's voltage. A bank's 75 mA
# therefore enters its M5 pin straps at their mid-points and runs along them to our M6 straps, and
# the links tie every strap of a bank to every other. Three models of the bank (IR_BANK_PINS):
# - ideal: the bank's M5 straps as ideal (M5 at 1e-4 of its resistance), as the bank's own analysis
#   feeds them, so that the drop ends at the bank's pins; the straps then also join our M6 straps
#   over the bank without resistance.
# - kit: M5 as it is, the bank drawn as PSM draws it.
# - spread: the bank's supply terminals are taken off the nets and its straps drawn as our own M5
#   wires, at the kit's resistance, with the bank's power drawn by current sinks along them, one
#   every IR_SINK_PITCH um (1.08, two rail pitches) and each strap's share in proportion to its
#   length, as the bank's rails and register files feed them along their length. The drop is judged
#   at the worst sink, so it includes the straps.
# The top's own M5 supply shapes are via pads (counted below).
set m5_wires 0
set m5_longest 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        incr m5_wires
        set m5_longest [expr {max($m5_longest, [$box getDX], [$box getDY])}]
      }
    }
  }
}
puts [format "ir_top: top supply shapes on M5: %d, longest %.3f um" $m5_wires \
  [expr {double($m5_longest) / [$block getDbUnitsPerMicron]}]]
if {$bank_pins eq "ideal"} {
  set_layer_rc -layer M5 -resistance 1.93005E-06
}

# Parasitics for the cells' switching power
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  if {![file readable $::env(IR_SPEF)] || [catch {read_spef $::env(IR_SPEF)} message]} {
    fail "cannot read $::env(IR_SPEF)"
  }
  set parasitics "extracted ([file tail $::env(IR_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Activity
# No workload activity of our own exists for the final netlist, so every input toggles at 0.1 of
# the clock rate with a duty of 0.5 (OpenSTA's default, set here to be explicit) and the
# registers propagate it.
set_power_activity -input -activity 0.1 -duty 0.5

# Bank power
# The bank's Liberty view carries no power groups, so PSM sees only this figure for a bank.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
  }
}
if {[llength $banks] != 8} {
  fail "expected 8 bank instances, found [llength $banks]"
}
puts "ir_top: [llength $banks] banks at $bank_mw mW each, top cells at the typical corner, $parasitics"
report_power

# Spread model: the bank's straps as our wires, with sinks along them
# Each sink is an instance of a one-pin macro, 0.12 um square on M5, centred on its strap. The
# macros come from a LEF written here, so that the timing network knows their library. A bank's
# orientation is applied by hand (R0 and MX only, the two that the floorplan uses).
proc ir_sink_lef {path} {
  set lef [open $path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach {net_name use} {VDD POWER VSS GROUND} {
    puts $lef "MACRO LDQ_IR_SINK_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    puts $lef "        RECT 0 0 0.12 0.12 ;\n    END\n  END $net_name\nEND LDQ_IR_SINK_$net_name"
  }
  puts $lef "END LIBRARY"
  close $lef
}
set sinks 0
set bank_label [expr {$bank_pins eq "spread" ? "bank straps" : "bank pins"}]
if {$bank_pins eq "spread"} {
  set tech [ord::get_db_tech]
  ir_sink_lef $::env(IR_OUT)/ir_sinks.lef
  read_lef -library $::env(IR_OUT)/ir_sinks.lef
  set pitch [expr {round($sink_pitch_um * [$block getDbUnitsPerMicron])}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set master [[ord::get_db] findMaster LDQ_IR_SINK_$net_name]
    if {$master eq "NULL"} {
      fail "no sink macro LDQ_IR_SINK_$net_name after reading $::env(IR_OUT)/ir_sinks.lef"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bank $banks {
      set inst [$block findInst $bank]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX}} {
        fail "$bank is placed $orient; the spread model handles R0 and MX"
      }
      set bbox [$inst getBBox]
      set x0 [$bbox xMin]
      set y0 [$bbox yMin]
      set height [$bbox getDY]
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        fail "$bank/$net_name is not on $net_name"
      }
      set straps {}
      set length 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} {
            fail "$bank/$net_name has a pin shape off M5"
          }
          set bx0 [expr {$x0 + [$box xMin]}]
          set bx1 [expr {$x0 + [$box xMax]}]
          if {$orient eq "R0"} {
            set by0 [expr {$y0 + [$box yMin]}]
            set by1 [expr {$y0 + [$box yMax]}]
          } else {
            set by0 [expr {$y0 + $height - [$box yMax]}]
            set by1 [expr {$y0 + $height - [$box yMin]}]
          }
          if {$by1 - $by0 <= $bx1 - $bx0} {
            fail "$bank/$net_name has a pin shape that is not an upright strap"
          }
          odb::dbSBox_create $wire [$tech findLayer M5] $bx0 $by0 $bx1 $by1 STRIPE
          lappend straps [list $bx0 $by0 $bx1 $by1]
          incr length [expr {$by1 - $by0}]
        }
      }
      if {![llength $straps]} {
        fail "$bank/$net_name has no pin shape"
      }
      $iterm disconnect
      set count 0
      foreach strap $straps {
        lassign $strap bx0 by0 bx1 by1
        set pieces [expr {max(1, round(double($by1 - $by0) / $pitch))}]
        set step [expr {double($by1 - $by0) / $pieces}]
        set share [expr {$bank_mw * 1e-3 * ($by1 - $by0) / double($length) / $pieces}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
          set xc [expr {($bx0 + $bx1) / 2}]
          set yc [expr {round($by0 + ($piece + 0.5) * $step)}]
          set sink [odb::dbInst_create $block $master "irsink__${bank}__${net_name}__$count"]
          $sink setOrigin [expr {$xc - 60}] [expr {$yc - 60}]
          $sink setPlacementStatus PLACED
          [$sink findITerm $net_name] connect $net
          set_pdnsim_inst_power -inst [$sink getName] -power $share
          incr count
        }
      }
      incr sinks $count
    }
  }
  puts [format "ir_top: spread model, %d sinks every %.2f um along the banks' straps" $sinks $sink_pitch_um]
}

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Analysis of each net
set status 0
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set net_v [expr {$net_name eq "VDD" ? $supply_v : 0.0}]

  # Sources along each M9 pin strap, in squares as wide as the strap
  # Without -vsrc PSM would feed every block pin of the net, and the database also has pins on the
  # ends of the M8 straps and the M1 and M2 rails at the die's edges. Only M9 is fed here.
  set source_file $::env(IR_OUT)/$net_name.vsrc
  set sources [open $source_file w]
  set straps 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        incr straps
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
        set start [expr {$vertical ? $y0 : $x0}]
        set end [expr {$vertical ? $y1 : $x1}]
        for {set position $start} {$position < $end} {incr position $size} {
          set centre [expr {min($position + $size / 2, $end - $size / 2)}]
          if {$vertical} {
            set x [expr {($x0 + $x1) / 2}]
            set y $centre
          } else {
            set x $centre
            set y [expr {($y0 + $y1) / 2}]
          }
          puts $sources [format "%.4f,%.4f,%.4f,%.3f" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($size) / $dbu}] $net_v]
        }
      }
    }
  }
  close $sources
  if {$straps == 0} {
    fail "$net_name has no pin shape on M9"
  }

  set voltage_file $::env(IR_OUT)/$net_name.voltage.csv
  file delete -force $voltage_file
  if {[catch {
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file
  } message]} {
    fail "analyze_power_grid on $net_name: $message"
  }

  # Worst drop at the top's cells and at each bank's pins
  if {![file readable $voltage_file]} {
    fail "analyze_power_grid wrote no $voltage_file"
  }
  set csv [open $voltage_file]
  set header [gets $csv]
  if {![string match "Instance,Terminal,Layer,X*,Y*,Voltage" $header]} {
    fail "unexpected header in $voltage_file: $header"
  }
  set cell_count 0
  set cell_worst -1.0
  set cell_where ""
  array unset bank_drop
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] < 6} {
      fail "cannot parse '$line' in $voltage_file"
    }
    set voltage [lindex $fields end]
    set y [lindex $fields end-1]
    set x [lindex $fields end-2]
    set instance [join [lrange $fields 0 end-5] ","]
    if {![string is double -strict $voltage]} {
      fail "cannot parse '$line' in $voltage_file"
    }
    set drop [expr {abs($net_v - $voltage)}]
    set bank ""
    if {$instance in $banks} {
      set bank $instance
    } elseif {[regexp {^irsink__(.+)__(VDD|VSS)__[0-9]+$} $instance -> sink_bank sink_net]} {
      if {$sink_net ne $net_name || $sink_bank ni $banks} {
        fail "sink $instance in the analysis of $net_name"
      }
      set bank $sink_bank
    }
    if {$bank ne ""} {
      if {![info exists bank_drop($bank)] || $drop > [lindex $bank_drop($bank) 0]} {
        set bank_drop($bank) [list $drop $x $y]
      }
    } else {
      incr cell_count
      if {$drop > $cell_worst} {
        set cell_worst $drop
        set cell_where "$instance at ($x, $y) um"
      }
    }
  }
  close $csv
  if {$cell_count == 0} {
    fail "$voltage_file holds no cell of the top"
  }
  if {[array size bank_drop] != [llength $banks]} {
    fail "$voltage_file holds [array size bank_drop] of [llength $banks] banks"
  }

  set bank_worst -1.0
  set bank_where ""
  foreach bank [lsort $banks] {
    lassign $bank_drop($bank) drop x y
    puts [format "ir_top: %s %s %s %.2f mV (%.3f%%)" $net_name $bank $bank_label [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply_v}]]
    if {$drop > $bank_worst} {
      set bank_worst $drop
      set bank_where "$bank at ($x, $y) um"
    }
  }
  puts [format "ir_top: %s top cells worst %.2f mV (%.3f%%) at %s, over %d cell pins" $net_name \
    [expr {$cell_worst * 1e3}] [expr {100.0 * $cell_worst / $supply_v}] $cell_where $cell_count]
  puts [format "ir_top: %s %s worst %.2f mV (%.3f%%) at %s" $net_name $bank_label \
    [expr {$bank_worst * 1e3}] [expr {100.0 * $bank_worst / $supply_v}] $bank_where]

  # Judged at the bank pins only, the point that sign-off's analysis draws at one node. The top's
  # cells are judged by sign-off at the workload's activity, while this run has default activity.
  set worst $bank_worst
  set where "$bank_label of $bank_where"
  set worst_pct [expr {100.0 * $worst / $supply_v}]
  set verdict [expr {$worst_pct > $limit_pct ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "ir_top: %s worst %.2f mV (%.3f%% of %.1f V, limit %.2f%%) at %s: %s" $net_name \
    [expr {$worst * 1e3}] $worst_pct $supply_v $limit_pct $where $verdict]
}

if {$status} {
  puts "ir_top: FAIL worst drop over the top's share of $limit_pct%"
  exit 1
}
puts "ir_top: pass"
