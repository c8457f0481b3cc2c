# kvms detailed route of the last ECO round (eco_nets.tcl), in a session of
# its own on the round's placed database, whose changed nets have no wires.
# The nets named in the file ECO_UNROUTE, one a line, lose their wires too
# before the route; the single word "all" there stands for every signal and
# clock net. The route's markers go to ECO_DRC.

source [file join [file dirname [info script]] open.tcl]

set handle [open $::env(ECO_UNROUTE)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set nets {}
if {$names eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: no net '$name' (file $::env(ECO_UNROUTE))"
    }
    lappend nets $net
  }
}
set unrouted 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco_route: $unrouted more nets lose their wires"

# The detailed router runs alone on the machine, on 14 of its 15 cores, as in
# the routing stage.
set_thread_count 14
file delete $::env(ECO_DRC)
detailed_route -output_drc $::env(ECO_DRC) -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
write_db $::env(OUT)
