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

# One file PREFIX<slew>.checks per transition: pin, check, edge, value without and with derates
proc write_view_checks {data_inputs slews prefix} {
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
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    dict set derated $slew [view_input_checks $checked_inputs $period]
  }

  unset_timing_derate
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    set handle [open $prefix$slew.checks w]
    puts $handle "# pin check edge nominal derated (ps)"
    dict for {key nominal} [view_input_checks $checked_inputs $period] {
      puts $handle [format "%s %.5f %.5f" [join $key " "] $nominal [dict get $derated $slew $key]]
    }
    close $handle
  }
}
