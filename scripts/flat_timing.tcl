# Flat timing of ldq_top with its eight ldq_bank instances, one corner a session (OpenSTA)

proc fail {message} {
  puts "flat_timing: FAIL $::corner $message"
  if {[info exists ::report]} {
    puts $::report "flat_timing: FAIL $::corner $message"
    close $::report
  }
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} { fail "missing or unreadable: $file" }
  return $file
}

proc stamp {file} {
  return "$file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1])"
}

set corner [setting FLAT_CORNER]
if {$corner ni {SS FF}} { fail "corner must be SS or FF" }
set report_file [setting FLAT_REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]

# Every line goes to the log and to the corner's report.
proc note {line} {
  puts $line
  puts $::report $line
}

# Inputs
set library_dir [setting FLAT_LIB_DIR]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set bank_netlist [setting FLAT_BANK_NETLIST]
set bank_spef [setting FLAT_BANK_SPEF]
set sdc [setting FLAT_SDC]
set missing {}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc] {
  if {![file isfile $file] || ![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { fail "missing or unreadable: [join $missing {, }]" }
set estimated [expr {[setting FLAT_TOP_ESTIMATED] eq "1"}]

# Standard cells, in the releases that the platform's settings name
# The kit's SIMPLE libraries put timing groups on output pins (STA-1212), which is harmless.
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {group release} $releases {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt $corner library in $library_dir, found [llength $found]" }
    read_liberty [readable [lindex $found 0]]
  }
}

# The register file has only a typical view, which is read at both corners.
read_liberty [readable $library_dir/fakeregfile_32x46.lib]

# The bank's abstract view would turn every bank into a black box.
if {[llength [get_lib_cells -quiet */ldq_bank]]} { fail "a Liberty view of ldq_bank is loaded" }

# Netlists, linked flat
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -no_black_boxes ldq_top

set banks {}
for {set index 0} {$index < 8} {incr index} {
  set bank [get_cells -quiet u_bank$index]
  if {![llength $bank] || [get_property $bank ref_name] ne "ldq_bank" || ![get_property $bank is_hierarchical]} {
    fail "u_bank$index is not a linked ldq_bank module"
  }
  lappend banks u_bank$index
}
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == ldq_bank"]] != 8} {
  fail "ldq_top holds other than eight ldq_bank instances"
}
set macro_count [llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_32x46"]]
if {$macro_count != 64} { fail "found $macro_count register file macros, expected 64" }

# Parasitics
# The top goes first. OpenSTA joins each bank port net to the top net outside it, and a top SPEF
# read later would replace those joined networks with the top's part alone.
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

note "flat_timing $corner, mode func, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
note "top netlist   [stamp $top_netlist]"
note "top SPEF      [stamp $top_spef]"
note "bank netlist  [stamp $bank_netlist]"
note "bank SPEF     [stamp $bank_spef], read once for each of the eight banks"
note "constraints   $sdc"
if {$estimated} {
  note "NOTE          estimated, no top SPEF: top parasitics are placement estimates"
}

# Constraints, with the clock trees built
# The SDC counts port delays from the register nearest the mean clock arrival. Sign-off times each
# bank as a macro, so only the top's registers count there. The clock is cut at every bank's clk
# input while the SDC is read, so that the same reference register is chosen here.
set ::clock_tree_built 1
set bank_clock_loads [get_pins -of_objects [get_nets u_bank*/clk] -filter "direction == input"]
if {[llength $bank_clock_loads] < 8} { fail "bank clock inputs not found" }
set_disable_timing $bank_clock_loads
source $sdc
unset_disable_timing $bank_clock_loads
set_propagated_clock [all_clocks]

# On-chip variation as sign-off applies it: 5% on every cell and net, which the SDC sets, and 10%
# on an instance with only a typical view. Flat, the SDC's derate of the ldq_bank view matches
# nothing, so the register file macros take their 10% here, as in the bank's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Annotation
# Checked only after the SDC, so that nothing is timed before the port loads are set, since
# OpenSTA would not apply a later load until the SPEF is read again. A driver without loads
# (clock tree dummy loads, unused macro outputs) has no parasitics and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation report not understood"
}
set section ""
set bare {}
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially*" $line]} {
    set section partial
  } elseif {[string match "Found *" $line]} {
    set section unannotated
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { fail "annotation report names $name, which is not in the design" }
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    if {[$edges has_next]} { lappend bare $name }
    $edges finish
  }
}
note "annotation    [llength $bare] loaded drivers without parasitics, $partial partly annotated"
if {[llength $bare] || $partial > 0} {
  fail "[llength $bare] loaded drivers without parasitics (first: [lindex $bare 0]), $partial partly annotated"
}

# Port reference
set written_sdc [file rootname $report_file].sdc
write_sdc -no_timestamp $written_sdc
set references {}
set handle [open $written_sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $handle
if {![dict exists $references clk]} { fail "no reference register for the clk port delays in $written_sdc" }
dict for {clock pin} $references {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  note "port budgets  $clock from $pin (clock arrival [format %.1f $arrival] ps)"
}

# Paths
# OpenSTA frees the paths of one search at the next, so each search is reduced at once to rows of
# slack, startpoint and endpoint.
proc rows {path_ends} {
  set found {}
  foreach path_end $path_ends {
    lappend found [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return [lsort -real -index 0 $found]
}

proc row_line {row} {
  lassign $row slack start end
  return [format "  %8.1f  %s -> %s" $slack $start $end]
}

proc row_report {side row} {
  lassign $row slack start end
  set from [get_ports -quiet $start]
  if {![llength $from]} { set from [get_cells -of_objects [get_pins $start]] }
  set to [get_ports -quiet $end]
  if {![llength $to]} { set to [get_pins $end] }
  sta::redirect_string_begin
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 1
  return [sta::redirect_string_end]
}

proc report_check {side title} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e6} { fail "$title: no constrained paths" }

  set endpoints {}
  foreach row [rows [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] {
    if {[lindex $row 0] < 0} { dict set endpoints [lindex $row 2] 1 }
  }
  set count [dict size $endpoints]

  note ""
  note "$title: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $count violating endpoints"
  note "worst paths"
  set ranked [rows [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]]
  foreach row [lrange $ranked 0 4] { note [row_line $row] }

  set internal {}
  foreach bank $::banks {
    set cells [get_cells $bank/*]
    lappend internal {*}[rows [find_timing_paths -path_delay $side -from $cells -to $cells]]
  }
  set internal [lindex [lsort -real -index 0 $internal] 0]
  set crossing [lindex [rows [find_timing_paths -path_delay $side -through [get_pins u_bank*/*]]] 0]
  if {![llength $internal] || ![llength $crossing]} { fail "$title: no bank-internal or no boundary-crossing path found" }
  note "worst bank-internal path"
  note [row_line $internal]
  note "worst path across a bank boundary"
  note [row_line $crossing]

  puts $::report "\n$title, worst bank-internal path\n[row_report $side $internal]"
  puts $::report "$title, worst path across a bank boundary\n[row_report $side $crossing]"
  return [list $wns $tns $count]
}

lassign [report_check max "setup"] setup_wns setup_tns setup_count
lassign [report_check min "hold"] hold_wns hold_tns hold_count

# Top drivers of bank inputs on setup paths under the margin, for the second ECO's repeaters
if {[info exists ::env(FLAT_BANK_DRIVERS)] && $::env(FLAT_BANK_DRIVERS) ne ""} {
  set margin [setting FLAT_BANK_DRIVERS_MARGIN]
  set drivers [dict create]
  set bank_pins [dict create]
  set ::bank_to_bank 0
  set path_ends [find_timing_paths -path_delay max -through [get_pins u_bank*/*] -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 4]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set data 0
    set previous ""
    # OpenSTA lists a path's pins from the endpoint back to the clock source. The pins before the
    # startpoint are the launch clock's tree, whose bank clock inputs are no data inputs.
    foreach pin [lreverse [[$path_end path] pins]] {
      set name [get_full_name $pin]
      if {$name eq $start} {
        set data 1
      }
      if {!$data} {
        continue
      }
      if {$previous ne "" && [regexp {^(u_bank\d+)/} $name -> bank] && ![string match $bank/* $previous]} {
        set driver [get_full_name [get_cells -of_objects [get_pins $previous]]]
        if {[string match u_bank* $driver]} {
          incr ::bank_to_bank
        } else {
          if {![dict exists $drivers $driver] || [dict get $drivers $driver] > $slack} {
            dict set drivers $driver $slack
          }
          # The bank's port: the net of the first pin inside the bank is its port net, which
          # carries the port's name.
          set port [get_full_name [get_nets -of_objects [get_pins $name]]]
          set port_pin [get_pins -quiet $port]
          if {![llength $port_pin] || [get_property $port_pin direction] ne "input"} {
            fail "bank drivers: $name is not on a net named after an input of $bank"
          }
          if {![dict exists $bank_pins $port] || [dict get $bank_pins $port] > $slack} {
            dict set bank_pins $port $slack
          }
        }
      }
      set previous $name
    }
    if {!$data} { fail "bank drivers: the startpoint $start is not among its path's pins" }
  }
  set handle [open $::env(FLAT_BANK_DRIVERS) w]
  dict for {driver slack} $drivers {
    puts $handle [format "%s %.1f" $driver $slack]
  }
  close $handle
  note "bank drivers  [dict size $drivers] top cells drive bank inputs on setup paths under $margin ps, $::bank_to_bank bank-to-bank links left out"
}

# Worst slack through every bank input, for the comparison with the bank's views
# Each input gets its own path search. The slack property of the cells behind an input is no
# substitute, since on the broadcast inputs (flush, retire, valid) it read up to 50 ps above the
# worst path through them.
if {[info exists ::env(FLAT_BANK_INPUT_SLACKS)] && $::env(FLAT_BANK_INPUT_SLACKS) ne ""} {
  set started [clock milliseconds]
  set input_slacks {}
  set unconstrained {max 0 min 0}
  set input_count ""
  foreach bank $banks {
    set inputs {}
    foreach pin [get_pins $bank/* -filter "direction == input"] {
      if {[get_full_name $pin] ne "$bank/clk"} { lappend inputs $pin }
    }
    if {$input_count eq ""} { set input_count [llength $inputs] }
    if {[llength $inputs] != $input_count} { fail "bank input slacks: $bank has [llength $inputs] inputs, u_bank0 $input_count" }
    foreach pin $inputs {
      set worst {}
      foreach path_end [find_timing_paths -path_delay min_max -through $pin] {
        set side [$path_end min_max]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $side] || $slack < [dict get $worst $side]} { dict set worst $side $slack }
      }
      set row [list [get_full_name $pin]]
      foreach side {max min} {
        if {[dict exists $worst $side]} {
          lappend row [format %.2f [dict get $worst $side]]
        } else {
          dict incr unconstrained $side
          lappend row unconstrained
        }
      }
      lappend input_slacks $row
    }
  }
  if {![llength $input_slacks]} { fail "bank input slacks: no bank inputs found" }

  set handle [open $::env(FLAT_BANK_INPUT_SLACKS) w]
  puts $handle "# source flat"
  puts $handle "# corner $corner"
  puts $handle "# reference clk [dict get $references clk]"
  puts $handle "# pin slack_max_ps slack_min_ps"
  foreach row $input_slacks {
    puts $handle [join $row " "]
  }
  close $handle
  note [format "bank inputs   %d written, unconstrained %d setup %d hold, %.1f s" [llength $input_slacks] \
    [dict get $unconstrained max] [dict get $unconstrained min] [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Sign-off figures for the same corner
set signoff_json [setting FLAT_SIGNOFF_JSON]
if {[file exists $signoff_json]} {
  package require json
  set handle [open $signoff_json]
  if {[catch {json::json2dict [read $handle]} content] || ![dict exists $content figures]} {
    fail "$signoff_json holds no figures"
  }
  close $handle
  set figures [dict get $content figures]
  set keys [list setup_slack_func_${corner}_ns hold_slack_func_${corner}_ns]
  foreach key $keys {
    if {![dict exists $figures $key]} { fail "$signoff_json has no figure $key" }
  }
  set signoff [format "signoff setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {[dict get $figures [lindex $keys 0]] * 1000}] [expr {[dict get $figures [lindex $keys 1]] * 1000}]]
} else {
  set signoff "no signoff figures ($signoff_json not found)"
}

# Summary
set label [expr {$estimated ? " (estimated, no top SPEF)" : ""}]
note ""
note [format "flat_timing: %s setup WNS %.1f ps TNS %.1f ps %d violating, hold WNS %.1f ps TNS %.1f ps %d violating%s" \
  $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count $label]
note "flat_timing: $corner $signoff"
close $report

if {[setting FLAT_ENFORCE] eq "1"} {
  set margin [setting FLAT_MARGIN]
  if {$setup_wns < $margin || $hold_wns < $margin} {
    puts "flat_timing: FAIL $corner slack under the margin of $margin ps, see $report_file"
    exit 1
  }
} elseif {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat_timing: $corner negative slack, reported only"
}
exit 0
