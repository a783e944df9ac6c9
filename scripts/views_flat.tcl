# Slack at every bank input through the bank's Liberty view, on the netlist and SPEF of flat timing

proc fail {message} {
  puts "views_flat: FAIL $::corner $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_flat: FAIL setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} { fail "missing or unreadable: $file" }
  return $file
}

set corner [setting VIEWS_CORNER]
if {$corner ni {SS FF}} { fail "corner must be SS or FF" }

# Inputs
set library_dir [setting VIEWS_LIB_DIR]
set top_netlist [readable [setting VIEWS_TOP_NETLIST]]
set top_spef [readable [setting VIEWS_TOP_SPEF]]
set bank_view [readable [setting VIEWS_BANK_LIB]]
set sdc [readable [setting VIEWS_SDC]]
set slacks_file [setting VIEWS_BANK_INPUT_SLACKS]

# Standard cells, the same releases as flat timing
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {group release} $releases {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt $corner library in $library_dir, found [llength $found]" }
    read_liberty [readable [lindex $found 0]]
  }
}

# Bank view of this corner
set view_corner [dict get {SS slow FF fast} $corner]
read_liberty $bank_view
if {[llength [get_lib_cells -quiet */ldq_bank]] != 1 || ![llength [get_lib_cells -quiet ldq_bank_$view_corner/ldq_bank]]} {
  fail "$bank_view holds no ldq_bank cell in a library ldq_bank_$view_corner"
}

# Top netlist with the banks as macros
read_verilog $top_netlist
link_design ldq_top
set banks {}
for {set index 0} {$index < 8} {incr index} {
  set bank [get_cells -quiet u_bank$index]
  if {![llength $bank] || [get_property $bank ref_name] ne "ldq_bank" || [get_property $bank is_hierarchical]} {
    fail "u_bank$index is not an instance of the ldq_bank view"
  }
  lappend banks u_bank$index
}
read_spef $top_spef

puts "views_flat $corner, mode func, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts "top netlist   $top_netlist"
puts "top SPEF      $top_spef"
puts "bank view     $bank_view"
puts "constraints   $sdc"

# Constraints, with the clock trees built, in flat timing's order
# The bank clock inputs are cut while the SDC is read, so that the port budgets take the same
# reference register as in flat timing and sign-off.
set ::clock_tree_built 1
set bank_clock_inputs [get_pins u_bank*/clk]
if {[llength $bank_clock_inputs] != 8} { fail "bank clock inputs not found" }
set_disable_timing $bank_clock_inputs
source $sdc
unset_disable_timing $bank_clock_inputs
set_propagated_clock [all_clocks]

# Annotation
# Checked after the SDC, as in flat timing. A driver without loads has no parasitics.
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
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} { lappend bare $name }
    $edges finish
  }
}
puts "annotation    [llength $bare] loaded drivers without parasitics, $partial partly annotated"
if {[llength $bare] || $partial > 0} {
  fail "[llength $bare] loaded drivers without parasitics (first: [lindex $bare 0]), $partial partly annotated"
}

# Port reference
set written_sdc [file rootname $slacks_file].sdc
write_sdc -no_timestamp $written_sdc
set reference ""
set handle [open $written_sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{clk\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    set reference $pin
  }
}
close $handle
if {$reference eq ""} { fail "no reference register for the clk port delays in $written_sdc" }
puts "port budgets  clk from $reference (clock arrival [format %.1f [get_property [get_pins $reference] arrival_max_rise]] ps)"

# Worst slack through every data input of every bank, one path search an input as in flat timing
# The view lists the supply pins as plain inputs, and they are left out with the clock.
set started [clock milliseconds]
set input_slacks {}
set unconstrained {max 0 min 0}
foreach bank $banks {
  foreach pin [get_pins $bank/* -filter "direction == input"] {
    set name [get_full_name $pin]
    if {$name in [list $bank/clk $bank/VDD $bank/VSS]} { continue }
    set worst {}
    foreach path_end [find_timing_paths -path_delay min_max -through $pin] {
      set side [$path_end min_max]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $side] || $slack < [dict get $worst $side]} { dict set worst $side $slack }
    }
    set row [list $name]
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
if {![llength $input_slacks]} { fail "no bank inputs found" }

set handle [open $slacks_file w]
puts $handle "# source views"
puts $handle "# corner $corner"
puts $handle "# reference clk $reference"
puts $handle "# pin slack_max_ps slack_min_ps"
foreach row $input_slacks {
  puts $handle [join $row " "]
}
close $handle
puts [format "views_flat: %s %d bank inputs written to %s, unconstrained %d setup %d hold, %.1f s" $corner \
  [llength $input_slacks] $slacks_file [dict get $unconstrained max] [dict get $unconstrained min] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
exit 0
