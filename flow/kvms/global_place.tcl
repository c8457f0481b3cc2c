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

# credits_home and its credit-input logic at the credit pins' centre
# Every core's credit input reaches credits_home through one AND tree in the
# same cycle, with 530 ps of the period spent outside, from eight pins spread
# over 437 um of the south edge. Left to the placer, the register and the tree
# sat at the west beside the register's one load in the sequencer, 397 um
# from core 7's pin (-19.0 ps after the tree, run top-signoff-5); holding the
# register alone at the pins' centre left the tree at the west (-21.4 ps in a
# trial). The register and every cell on a path from a credit pin to its data
# input are held at the pins' centre, and the tree's other inputs, from
# registers with a full cycle, cross to it instead.

# Combinational cells reached from NET in DIRECTION (fanout or fanin), up to
# registers, macros and ports
proc logic_cone {net direction} {
  set cone [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "fanout" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
          continue
        }
        dict set cone [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {($direction eq "fanout" ? [$other isOutputSignal] : [$other isInputSignal])
              && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cone
}

set credit_ports {}
set sum_x 0.0
foreach port [$block getBTerms] {
  if {[string match $credit_port_pattern [$port getName]]} {
    lappend credit_ports $port
    set sum_x [expr {$sum_x + [[$port getBBox] xCenter]}]
  }
}
if {[llength $credit_ports] == 0} {
  error "global_place: no port matches $credit_port_pattern"
}
set credit_x [expr {round($sum_x / [llength $credit_ports])}]
set credit_y [expr {round($credit_home_y * $dbu)}]
set fanout [dict create]
foreach port $credit_ports {
  set fanout [dict merge $fanout [logic_cone [$port getNet] fanout]]
}
set credit_held [hold_registers $credit_home_pattern $credit_x $credit_y]
set path_cells 0
foreach register $credit_held {
  set data [$register findITerm D]
  dict for {name inst} [logic_cone [$data getNet] fanin] {
    if {[dict exists $fanout $name]} {
      $inst setLocation $credit_x $credit_y
      $inst setPlacementStatus FIRM
      lappend credit_held $inst
      incr path_cells
    }
  }
}
if {$path_cells == 0} {
  error "global_place: no cell lies between $credit_port_pattern and $credit_home_pattern"
}
puts "global_place: $path_cells cells between the credit pins and $credit_home_pattern held with it"
lappend held {*}$credit_held

global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
write_db $::env(OUT)
