# Bump lattice on the M9 straps, and the feed points that signoff's ir check
# takes as the grid's sources. Sourced by power.tcl, or after read_db alone.

if {![info exists bump_pitch]} {
  source [file join [file dirname [info script]] settings.tcl]
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }
if {![info exists reports]} {
  set reports $::env(REPORTS)
}

proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      set ::strap_span($net_name,[expr {([$box xMin] + [$box xMax]) / 2}]) [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -unique $centres]
}
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# bump lattice
# VDD bumps sit on a VDD strap every bump pitch, VSS bumps half a pitch away in
# both directions, each pad kept inside the die.
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $bump_pad) / $half)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $half)) + 1}]
set y_start [expr {($die_height - ($rows - 1) * $half) / 2}]
set straps(VDD) [strap_centres VDD M9]
set straps(VSS) [strap_centres VSS M9]

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set x_start [expr {($die_width - ($columns - 1) * $half) / 2}]
set x_start [um [nearest $straps(VDD) [expr {$x_start * $dbu}]]]
if {$x_start < $bump_pad / 2 || $x_start + ($columns - 1) * $half > $die_width - $bump_pad / 2} {
  error "bump lattice does not fit the die"
}

set sources [open $reports/power_sources.toml w]
puts $sources "# Bump feed points of the kvms grid, written by flow/kvms/bumps.tcl"
puts $sources "\[power\]"
set bumps [open $reports/bumps.txt w]
foreach net {VDD VSS} parity {0 1} {
  set points {}
  set count 0
  for {set row $parity} {$row < $rows} {incr row 2} {
    for {set column $parity} {$column < $columns} {incr column 2} {
      set x_target [expr {($x_start + $column * $half) * $dbu}]
      set x [um [nearest $straps($net) $x_target]]
      if {abs($x * $dbu - $x_target) > 1} {
        error "no $net M9 strap under the bump at [um $x_target] um"
      }
      set y [expr {$y_start + $row * $half}]
      puts $bumps [format "%s %.3f %.3f" $net $x $y]
      incr count
      # A pad at the die's edge reaches past the strap's end, and a point
      # there would lie on no wire.
      lassign $::strap_span($net,[expr {round($x * $dbu)}]) low high
      for {set offset [expr {-$bump_pad / 2}]} {$offset <= $bump_pad / 2} {set offset [expr {$offset + $bump_feed_step}]} {
        set point [expr {$y + $offset}]
        if {$point * $dbu >= $low && $point * $dbu <= $high} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts [format "power: %s %d bumps, %d feed points" $net $count [llength $points]]
}
close $sources
close $bumps
