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

# Registers matching PATTERN are set at the centre of the registers matching
# ANCHOR, as the first placement left them, and held FIRM; the result is the
# list of held cells.
proc hold_at_centre {pattern anchor} {
  global block dbu
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $anchor [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "global_place: no register matches $anchor"
  }
  set centre_x [expr {round($sum_x / $count)}]
  set centre_y [expr {round($sum_y / $count)}]
  set held {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {[llength $held] == 0} {
    error "global_place: no register matches $pattern"
  }
  puts [format "global_place: %d registers %s held at (%.1f, %.1f) um, the centre of %d registers %s" \
    [llength $held] $pattern [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $count $anchor]
  return $held
}
set held [hold_at_centre $request_register_pattern $arbiter_pattern]

# credits_home at the credit inputs
# Every core's credit input reaches credits_home through one AND tree in the
# same cycle, with 530 ps of the period spent outside. Left to the placer,
# the register sat at x = 198 um beside its one load in the sequencer, 397 um
# from core 7's credit pin at the east end, and missed setup by 19.0 ps
# behind buffers and AND5 gates across the strip, while its output path kept
# 552.6 ps (run top-signoff-5, RSZ-0062 at the tree's repair). Held at the
# centre of the credit input registers, which sit at their pins, it is at most
# about 220 um from any pin, and its output takes the long wire instead.
lappend held {*}[hold_at_centre $credit_home_pattern $credit_input_pattern]

global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $::env(OUT)
