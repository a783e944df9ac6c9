# Nets freed for another attempt at an ECO's detailed route
#
# The detailed router can stop on a routed database with DRT-1231, a pin without an access point,
# on a net whose wires the ECO kept. The route stage then lists that pin and routes again from the
# same placed database with the wires of the listed pins' nets removed as well; those nets keep
# their guides. Each line of the list is a pin as the router names it, instance/terminal, with the
# instance's brackets escaped or not. A listed pin that cannot be found, or whose net has no wires
# left to remove, is an error, since another attempt could not differ from the last.

proc eco_free_listed_nets {block list_file} {
  if {$list_file eq "" || ![file exists $list_file]} {
    return 0
  }
  set freed 0
  set input [open $list_file]
  while {[gets $input line] >= 0} {
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    if {$slash < 1} {
      utl::error FLW 994 "eco route: cannot read the listed pin '$pin'"
    }
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 995 "eco route: no instance for the listed pin $pin"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 996 "eco route: no net on the listed pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 997 "eco route: [$net getName] on the listed pin $pin has no wires to remove"
    }
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 998 "eco route: wires of [$net getName] removed for $pin"
    incr freed
  }
  close $input
  return $freed
}
