# Clock tree balance by group: free registers, each clock gate's registers and each bank

namespace eval ldq_clock_balance {
  variable step_cell BUFx4_ASAP7_75t_L

  proc output_net {inst} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getNet]
      }
    }
    return NULL
  }

  proc input_term {inst} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        return $term
      }
    }
    return NULL
  }

  # Tree builder's delay buffers and dummy loads taken out; their loads go back on the input net
  proc strip {} {
    set block [ord::get_db_block]
    set removed 0
    set loads 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match "clkload*" $name]} {
        odb::dbInst_destroy $inst
        incr loads
      }
    }
    foreach inst [$block getInsts] {
      if {![string match "delaybuf_*" [$inst getName]]} {
        continue
      }
      set input [input_term $inst]
      set output [output_net $inst]
      set source [$input getNet]
      $input disconnect
      if {$output ne "NULL"} {
        foreach term [$output getITerms] {
          if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $source
          }
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    utl::info FLW 951 "clock_balance: $removed delay buffers and $loads dummy loads of the tree builder removed"
  }

  # Hardened blocks' clock pins moved from the tree onto its root net. Their own trees add their
  # insertion delay, so they are the latest group wherever the tree builder hangs them, and every
  # other group would be padded up to them.
  proc blocks_to_root {root_name} {
    set block [ord::get_db_block]
    set root [$block findNet $root_name]
    set moved 0
    set pending [list $root]
    set terms {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] && $net ne $root} {
          lappend terms $term
        } elseif {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
    foreach term $terms {
      $term disconnect
      $term connect $root
      incr moved
    }
    utl::info FLW 957 "clock_balance: $moved block clock pins moved onto $root_name"
  }

  # Register clock pins below a net, through buffers only
  proc registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set master [[$term getInst] getMaster]
        if {[regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
          set next [output_net [$term getInst]]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        } elseif {[regexp {^S?DF} [$master getName]]} {
          lappend found $term
        }
      }
    }
    return $found
  }

  proc arrival {term} {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    ldq_clock_tree::number [get_property $pin arrival_max_rise]
  }

  proc mean_arrival {terms} {
    set sum 0.0
    foreach term $terms {
      set sum [expr {$sum + [arrival $term]}]
    }
    expr {$sum / [llength $terms]}
  }

  # Groups under the clock's tree: {entry_terms kind registers offset}. A group's steps go in front
  # of its entry terms. A bank enters at its clock pin and a clock gate's registers at the gate.
  # The free registers form a group for each net of their subtree that drives registers (see
  # free_groups).
  proc groups {root_name bank_insertion} {
    set block [ord::get_db_block]
    set found {}
    set pending [list [$block findNet $root_name]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend found [list [list $term] bank {} $bank_insertion]
        } elseif {[string match "ICG*" [$master getName]]} {
          if {[[$term getMTerm] getName] eq "CLK"} {
            set regs [registers [output_net $inst]]
            if {[llength $regs]} {
              lappend found [list [list $term] gate $regs 0]
            }
          }
        } elseif {[regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
          set below [output_net $inst]
          if {$below eq "NULL"} {
            continue
          }
          if {[only_registers $below]} {
            lappend found {*}[free_groups $term]
          } else {
            lappend pending $below
          }
        }
      }
    }
    return $found
  }

  # Groups of the free registers below the tree buffer whose input is entry: one for each net that
  # drives registers. The free registers had been one group, padded at the top of their subtree,
  # which left the spread inside the subtree to the tree builder: on the detailed route of the
  # release 2.1 run's first part (runs/release_2_1) their port registers read from 24 ps before to
  # 68 ps after the mean of the top's port registers (SS, late arrivals with the 5% derates), where
  # the registers of every clock gate read within 25 ps of it. A net whose loads are all registers
  # is entered at its driving buffer; a net that also drives buffers is entered at its registers'
  # clock pins, so that its steps delay those registers alone.
  proc free_groups {entry} {
    set found {}
    set pending [list [list $entry [output_net [$entry getInst]]]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] input net
      set pending [lrange $pending 1 end]
      set regs {}
      set buffers 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set master [[$term getInst] getMaster]
        if {[regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
          set next [output_net [$term getInst]]
          if {$next ne "NULL"} {
            lappend pending [list $term $next]
          }
          incr buffers
        } elseif {[regexp {^S?DF} [$master getName]]} {
          lappend regs $term
        }
      }
      if {![llength $regs]} {
        continue
      }
      if {$buffers == 0} {
        lappend found [list [list $input] free $regs 0]
      } else {
        lappend found [list $regs free $regs 0]
      }
    }
    return $found
  }

  # True if every end pin below net is a register clock pin
  proc only_registers {net} {
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set master [[$term getInst] getMaster]
        if {[regexp {^(BUF|CKBUF|HB)} [$master getName]]} {
          set next [output_net [$term getInst]]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        } elseif {![regexp {^S?DF} [$master getName]]} {
          return 0
        }
      }
    }
    return 1
  }

  # Latency of each group as its registers see it: the registers' mean arrival, or the bank pin's
  # arrival with the bank's own insertion delay
  proc latencies {groups} {
    set result {}
    foreach group $groups {
      lassign $group terms kind regs offset
      if {$kind eq "bank"} {
        set value [expr {[arrival [lindex $terms 0]] + $offset}]
      } else {
        set value [mean_arrival $regs]
      }
      lappend result [list $terms $kind $value]
    }
    return $result
  }

  # Chains of step cells in front of each group that is early against the latest, by the step's
  # measured delay
  proc pad {root_name bank_insertion step_delay tolerance tag} {
    variable step_cell
    set groups [groups $root_name $bank_insertion]
    set values [latencies $groups]
    set target [tcl::mathfunc::max {*}[lmap item $values {lindex $item 2}]]
    set added 0
    set padded 0
    foreach item $values {
      lassign $item terms kind value
      set steps [expr {int(floor(($target - $value - $tolerance) / $step_delay))}]
      if {$steps <= 0} {
        continue
      }
      incr padded
      # The steps stand at the entry pin, or at the centre of the registers that they drive
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach term $terms {
        lassign [$term getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      }
      set location [list [expr {$sum_x / [llength $terms] / $dbu}] [expr {$sum_y / [llength $terms] / $dbu}]]
      for {set index 0} {$index < $steps} {incr index} {
        set net [get_nets -of_objects [lindex $pins 0]]
        set name "clkpad_${tag}_[incr ::ldq_clock_balance::counter]"
        insert_buffer -buffer_cell $step_cell -net $net -load_pins $pins \
          -location $location -buffer_name $name -net_name ${name}_net
        incr added
      }
    }
    utl::info FLW 952 [format "clock_balance: %s target %.1f ps, %d of %d groups padded with %d %s" \
      $root_name $target $padded [llength $values] $added $step_cell]
  }

  # Repeaters on clock nets whose loads lie more than max_distance um from the driver, halfway to
  # each far cluster of loads, until every load is within reach
  proc repeat {max_distance cell tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$max_distance * $dbu}]
    set added 0
    for {set pass 0} {$pass < 6} {incr pass} {
      set jobs {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getBTerms] ne ""} {
          continue
        }
        set driver NULL
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver $term
          }
        }
        if {$driver eq "NULL"} {
          continue
        }
        lassign [$driver getAvgXY] found dx dy
        set far {}
        foreach term [$net getITerms] {
          if {$term eq $driver || [[$term getInst] isDoNotTouch]} {
            continue
          }
          lassign [$term getAvgXY] found lx ly
          set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
          if {$distance > $limit} {
            lappend far [list $term $lx $ly $distance]
          }
        }
        if {![llength $far]} {
          continue
        }
        # Far loads in clusters of half the reach, west and east of the driver apart
        set clusters {}
        foreach item [lsort -integer -index 3 $far] {
          lassign $item term lx ly
          set side [expr {$lx < $dx ? -1 : 1}]
          set joined 0
          for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] cside cx cy members
            if {$cside == $side && abs($lx - $cx) + abs($ly - $cy) <= $limit / 2} {
              lappend members $term
              lset clusters $index [list $cside $cx $cy $members]
              set joined 1
              break
            }
          }
          if {!$joined} {
            lappend clusters [list $side $lx $ly [list $term]]
          }
        }
        foreach cluster $clusters {
          lassign $cluster side cx cy members
          lappend jobs [list [$net getName] [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}] \
            [lmap term $members {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
        }
      }
      if {![llength $jobs]} {
        break
      }
      foreach job $jobs {
        lassign $job net_name x y members
        set pins [lmap member $members {get_pins [lindex $member 0]/[lindex $member 1]}]
        set name "clkrep_${tag}_[incr ::ldq_clock_balance::counter]"
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net
        incr added
      }
    }
    utl::info FLW 955 "clock_balance: $added repeaters on clock nets with loads over $max_distance um from their driver"
    return $added
  }

  # Registers' arrivals against their mean, as the port skew limit reads them (banks left out)
  proc spread {root_net window} {
    set values {}
    foreach item [ldq_clock_tree::pins $root_net] {
      lassign $item pin kind
      if {$kind eq "register" && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend values [ldq_clock_tree::number [get_property $pin arrival_max_rise]]
      }
    }
    set values [lsort -real $values]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set outside 0
    foreach value $values {
      if {abs($value - $mean) > $window} {
        incr outside
      }
    }
    utl::info FLW 956 [format "clock_balance: %s %d registers, mean %.1f, 5%% %.1f, 95%% %.1f, %d more than %.1f ps from the mean" \
      $root_net $count $mean [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count * 19 / 20}]] $outside $window]
  }

  proc report {root_name bank_insertion} {
    set values [latencies [groups $root_name $bank_insertion]]
    set numbers [lmap item $values {lindex $item 2}]
    set low [tcl::mathfunc::min {*}$numbers]
    set high [tcl::mathfunc::max {*}$numbers]
    utl::info FLW 953 [format "clock_balance: %s %d groups, latency %.1f to %.1f ps" $root_name [llength $values] $low $high]
    foreach item [lsort -real -index 2 $values] {
      lassign $item terms kind value
      set where [[[lindex $terms 0] getInst] getName]
      if {[llength $terms] > 1} {
        set where "[llength $terms] registers from $where"
      }
      utl::info FLW 954 [format "clock_balance:   %-5s %7.1f %s" $kind $value $where]
    }
  }
}
set ::ldq_clock_balance::counter 0
