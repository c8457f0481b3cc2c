# kvms global placement, timing-driven, with the banks as placed abstracts

source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density $place_density

# bank request registers at the arbiter
# The request registers end the arbitration cycle at the arbiter, and the
# crossing to the bank takes the next cycle. Left to the placer, they sat
# beside their banks' pins, and the grant reached them through a fanout tree,
# the request field muxes strung along the strip and four repeaters: the four
# setup misses of run top-signoff-3 (-63.9 ps at bank_req_addr[57]). Moving
# the registers alone left the muxes strung out (-105.8 ps on the placed
# top's early global route), and an incremental placement around them left
# each register's reset gate 180 um east of it (-90.8 ps at placement). The
# registers are therefore held at the centre of the arbiter's own registers
# while the whole placement runs again.
set dbu [$block getDbUnitsPerMicron]

# The centre of the registers matching PATTERN, as the first placement left
# them, in database units
proc register_centre {pattern} {
  global block
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "global_place: no register matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Registers matching PATTERN are set at X Y (database units) and held FIRM;
# the result is the list of held cells.
proc hold_registers {pattern x y} {
  global block dbu
  set held {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    error "global_place: no register matches $pattern"
  }
  puts [format "global_place: %d registers %s held at (%.1f, %.1f) um" \
    [llength $held] $pattern [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return $held
}

lassign [register_centre $arbiter_pattern] centre_x centre_y count
puts "global_place: the centre of $count registers $arbiter_pattern"
set held [hold_registers $request_register_pattern $centre_x $centre_y]

global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $::env(OUT)
