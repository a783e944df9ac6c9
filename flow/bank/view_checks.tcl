# Bank input checks with the on-chip variation, for view_tables.py

# write_timing_model leaves out the derates and the clock uncertainty, so the timer gives every data
# input's checks again from its slacks at a zero input delay: setup is the period less the setup slack,
# hold the negated hold slack. view_tables.py takes the derated values once the values without derates
# have matched the models. This changes the session's constraints, so it comes after the models.

proc view_input_checks {inputs period} {
  set checks {}
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack [get_property $port slack_min_$edge]
      if {$setup_slack ne "INF"} {
        dict set checks [list [get_full_name $port] setup $edge] [expr {$period - $setup_slack}]
      }
      if {$hold_slack ne "INF"} {
        dict set checks [list [get_full_name $port] hold $edge] [expr {-$hold_slack}]
      }
    }
  }
  return $checks
}

# One file PREFIX<slew>.checks per data input transition: pin, check, edge, clock transition, value
# without and with derates. The clock's transition at clk moves the bank's own tree, so the checks are
# given at each of clock_slews as well; the first must be 0, the models' ideal edge.
proc write_view_checks {data_inputs slews clock_slews prefix} {
  if {[lindex $clock_slews 0] != 0} {
    error "view_checks: the first clock transition must be 0, the models' edge"
  }
  set clock_port [get_ports clk]
  set period [get_property [get_clocks clk] period]

  # A port held by set_case_analysis (scan_en) has no checks in the models, so it is left out here too.
  set checked_inputs {}
  foreach port $data_inputs {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
      lappend checked_inputs $port
    }
  }
  set_input_delay 0 -clock clk $checked_inputs
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set derated {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach slew $slews {
      set_input_transition $slew $data_inputs
      dict set derated $clock_slew $slew [view_input_checks $checked_inputs $period]
    }
  }

  unset_timing_derate
  set nominal {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach slew $slews {
      set_input_transition $slew $data_inputs
      dict set nominal $clock_slew $slew [view_input_checks $checked_inputs $period]
    }
  }
  set_input_transition 0 $clock_port

  foreach slew $slews {
    set handle [open $prefix$slew.checks w]
    puts $handle "# pin check edge clock_transition nominal derated (ps)"
    foreach clock_slew $clock_slews {
      dict for {key value} [dict get $nominal $clock_slew $slew] {
        puts $handle [format "%s %g %.5f %.5f" [join $key " "] $clock_slew $value \
          [dict get $derated $clock_slew $slew $key]]
      }
    }
    close $handle
  }
}
